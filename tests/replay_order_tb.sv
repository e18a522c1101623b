`timescale 1ns/1ps

module replay_order_tb;
  import link_peer_pkg::*;

  localparam string LOG_PREFIX = "ORDER";

  localparam logic [31:0] REPLAY = 32'h2;
  localparam logic [31:0] LINK0 = 32'h10;
  localparam logic [31:0] LINK1 = 32'h20;

  localparam int STATUS_READS = 40;
  localparam int RELEASE_LIMIT = 600;
  localparam real WATCHDOG_NS = 100_000.0;

  typedef struct {
    int link;
    peer_record_t record;
  } expected_t;

  typedef struct {
    longint cycle;
    int link;
    logic [3:0] domain;
    logic polarity;
    logic [39:0] stamp;
    logic [31:0] bnd;
  } release_t;

  `include "cetu_harness.svh"

  longint cycle;

  // release log
  release_t released [$];
  release_t decreases [$];
  longint init_edge [2];

  always @(posedge clk_base) begin
    cycle++;
    if (rst_n === 1'b1) begin
      if ($isunknown(fpga_rep_valid))
        fail("pins", "fpga_rep_valid is unknown");
      if (fpga_rep_valid === 1'b1) begin
        if ($isunknown({fpga_rep_link, fpga_rep_domain, fpga_rep_polarity, fpga_rep_time, fpga_rep_bnd}))
          fail("pins", "a released record has unknown fields");
        if (released.size() > 0 && stamp_before(fpga_rep_time, released[$].stamp))
          decreases.push_back('{cycle, int'(fpga_rep_link), fpga_rep_domain, fpga_rep_polarity, fpga_rep_time,
                                fpga_rep_bnd});
        released.push_back('{cycle, int'(fpga_rep_link), fpga_rep_domain, fpga_rep_polarity, fpga_rep_time,
                             fpga_rep_bnd});
        $display("release %0d link %0d stamp %0d domain %0d bnd %08h", cycle, fpga_rep_link, fpga_rep_time,
                 fpga_rep_domain, fpga_rep_bnd);
      end
      for (int link = 0; link < 2; link++)
        if (init_edge[link] == 0 && tx_valid[link] === 1'b1 && tx_data[link][31:24] === 8'hC0)
          init_edge[link] = cycle;
    end
  end

  // peers
  function automatic logic [31:0] record_bnd(int link, int index);
    return {8'hB0 + 8'(link), 8'h00, 16'(index)};
  endfunction

  task automatic send(int link, logic [39:0] stamp, int index, ref expected_t sent [$]);
    peer_record_t record;
    record = '{stamp, 4'(index), 1'(index), record_bnd(link, index)};
    sent.push_back('{link, record});
    if (link == 0)
      peer0.push(record.stamp, record.domain, record.polarity, record.bnd);
    else
      peer1.push(record.stamp, record.domain, record.polarity, record.bnd);
  endtask

  task automatic wait_committed(int link, logic [31:0] count);
    logic [31:0] value;
    for (int reads = 0; reads < STATUS_READS; reads++) begin
      read_reg(link_reg(link, LINK_RX_RECORDS), value);
      if (value === count)
        return;
    end
    fail("commit", $sformatf("link %0d LINK_RX_RECORDS %0d, expected %0d", link, value, count));
  endtask

  // (stamp, link) order, and queue order within one link
  function automatic bit goes_before(expected_t a, expected_t b);
    if (a.record.stamp == b.record.stamp)
      return a.link < b.link;
    return stamp_before(a.record.stamp, b.record.stamp);
  endfunction

  function automatic void merge_order(ref expected_t records [$]);
    expected_t moving;
    int place;
    for (int index = 1; index < records.size(); index++) begin
      moving = records[index];
      place = index;
      while (place > 0 && goes_before(moving, records[place - 1])) begin
        records[place] = records[place - 1];
        place--;
      end
      records[place] = moving;
    end
  endfunction

  // the records from first on must be exactly these, in this order
  task automatic check_released(int first, expected_t expected [$], string where);
    int seen;
    release_t got;
    for (int waited = 0; waited < RELEASE_LIMIT && released.size() < first + expected.size(); waited++)
      @(posedge clk_base);
    repeat (20) @(posedge clk_base);
    seen = released.size() - first;
    for (int index = 0; index < expected.size(); index++) begin
      if (index >= seen) begin
        fail("missing", $sformatf("%s: record %0d (link %0d stamp %0d) not released in %0d cycles", where, index,
                                  expected[index].link, expected[index].record.stamp, RELEASE_LIMIT));
        continue;
      end
      got = released[first + index];
      if (got.link != expected[index].link || got.stamp !== expected[index].record.stamp ||
          got.domain !== expected[index].record.domain || got.polarity !== expected[index].record.polarity ||
          got.bnd !== expected[index].record.bnd)
        fail("sequence", $sformatf("%s: release %0d is link %0d stamp %0d bnd %08h, expected link %0d stamp %0d %s",
                                   where, index, got.link, got.stamp, got.bnd, expected[index].link,
                                   expected[index].record.stamp, $sformatf("bnd %08h", expected[index].record.bnd)));
    end
    for (int index = expected.size(); index < seen; index++)
      fail("sequence", $sformatf("%s: release %0d (link %0d stamp %0d) was not expected", where, index,
                                 released[first + index].link, released[first + index].stamp));
  endtask

  task automatic check_none_released(string tag, longint from, longint to, string where);
    foreach (released[index])
      if (released[index].cycle > from && released[index].cycle <= to)
        fail(tag, $sformatf("%s: link %0d stamp %0d released at cycle %0d, between cycles %0d and %0d", where,
                            released[index].link, released[index].stamp, released[index].cycle, from, to));
  endtask

  initial begin
    expected_t first_records [$];
    expected_t older [$];
    expected_t younger [$];
    expected_t expected [$];
    expected_t before_hold [$];
    expected_t held [$];
    expected_t joined [$];
    logic [39:0] origin;
    logic [39:0] last_stamp;
    logic [31:0] value;
    logic [31:0] committed [2];
    int mark;
    longint hold_start;

    reset_design();

    // link 0 alone in the release rule
    bring_up(REPLAY | LINK0, 4'b0001);

    // stamps lie a little behind the counter, as captured by a peer
    while (cycle < 300)
      @(posedge clk_base);
    origin = 40'(cycle) - 40'd200;
    for (int index = 0; index < 5; index++)
      send(0, origin + 40'd10 + 40'd10 * index, index, first_records);
    peer0.set_bound(origin + 40'd55);
    check_released(0, first_records, "link 0 alone");
    last_stamp = first_records[$].record.stamp;

    // link 1 enabled during replay, toward a peer that captured while the link was off
    // two of its records are older than the last released stamp, and link 0 sends younger ones in the meantime
    send(1, origin + 40'd15, 16, older);
    send(1, origin + 40'd35, 17, older);
    send(1, origin + 40'd70, 18, older);
    peer1.set_bound(origin + 40'd90);
    peer1.paused = 1;
    mark = released.size();
    write_reg(REG_CTRL, REPLAY | LINK0 | LINK1);
    peer1.enable();
    for (int waited = 0; waited < 100 && init_edge[1] == 0; waited++)
      @(posedge clk_base);
    if (init_edge[1] == 0)
      fail("run", "link 1 sent no INIT1 after link_en[1] was set");
    send(0, origin + 40'd60, 5, younger);
    send(0, origin + 40'd70, 6, younger);
    send(0, origin + 40'd80, 7, younger);
    peer0.set_bound(origin + 40'd90);
    wait_run(1);

    // peer 1 keeps silent in RUN for a while, so that link 0's younger records wait at the heads while link 1
    // has no horizon
    repeat (60) @(posedge clk_base);
    peer1.paused = 0;

    expected = {older, younger};
    merge_order(expected);
    check_released(mark, expected, "link 1 enabled during replay");

    // no release from the second edge after the write, seen here from link 1's INIT1, until peer 1's first frame
    for (int waited = 0; waited < 100 && peer1.first_frame_edge < 0; waited++)
      @(posedge clk_base);
    if (peer1.first_frame_edge < 0)
      fail("run", "peer 1 sent no frame");
    else begin
      $display("link 1 INIT1 at %0d, first frame of peer 1 at %0d", init_edge[1], peer1.first_frame_edge);
      check_none_released("stop", longint'(init_edge[1]) + 6, peer1.first_frame_edge + 4,
                          "link 1 not yet bounded");
    end

    // the only step back is from the last stamp before the enable to link 1's oldest record
    if (released.size() > mark && stamp_before(released[mark].stamp, last_stamp) && released[mark].link == 1)
      $display("fpga_rep_time goes back from %0d to %0d on link 1", last_stamp, released[mark].stamp);
    else
      fail("back", $sformatf("fpga_rep_time does not go back to link 1's stamp %0d after %0d",
                             older[0].record.stamp, last_stamp));

    // link 1 taken down, then enabled again with replay held
    // monotonic order is promised for this case, but nothing is said of records older than a stamp released
    // before the hold, so the peer's records here are all younger than that stamp
    write_reg(REG_CTRL, REPLAY | LINK0);
    peer1.disable_link();
    repeat (20) @(posedge clk_base);
    origin = 40'(cycle) - 40'd200;
    if (!stamp_before(released[$].stamp, origin))
      origin = released[$].stamp + 40'd10;

    mark = released.size();
    send(0, origin + 40'd10, 8, before_hold);
    send(0, origin + 40'd20, 9, before_hold);
    peer0.set_bound(origin + 40'd25);
    check_released(mark, before_hold, "link 0 alone again");

    read_reg(link_reg(0, LINK_RX_RECORDS), committed[0]);
    read_reg(link_reg(1, LINK_RX_RECORDS), committed[1]);
    write_reg(REG_CTRL, LINK0);
    hold_start = cycle;
    mark = released.size();
    send(0, origin + 40'd40, 10, held);
    send(0, origin + 40'd60, 11, held);
    peer0.set_bound(origin + 40'd100);
    wait_committed(0, committed[0] + 2);

    write_reg(REG_CTRL, LINK0 | LINK1);
    peer1.enable();
    send(1, origin + 40'd30, 19, joined);
    send(1, origin + 40'd50, 20, joined);
    send(1, origin + 40'd60, 21, joined);
    peer1.set_bound(origin + 40'd100);
    wait_run(1);
    wait_committed(1, committed[1] + 3);
    repeat (40) @(posedge clk_base);
    check_none_released("hold", hold_start, cycle, "replay held");

    write_reg(REG_CTRL, REPLAY | LINK0 | LINK1);
    expected = {held, joined};
    merge_order(expected);
    check_released(mark, expected, "link 1 enabled with replay held");

    // one step back in the whole run
    if (decreases.size() != 1)
      fail("back", $sformatf("fpga_rep_time went back %0d times, expected once", decreases.size()));
    foreach (decreases[index])
      $display("back %0d link %0d stamp %0d", decreases[index].cycle, decreases[index].link, decreases[index].stamp);

    read_reg(REG_IRQ_STATUS, value);
    if (value !== 32'h0)
      fail("irq", $sformatf("IRQ_STATUS %08h, the peers' frames raised an error", value));

    finish();
  end

endmodule
