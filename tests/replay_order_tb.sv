`timescale 1ns/1ps

module replay_order_tb;
  import link_peer_pkg::*;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam int LINK_STATUS = 'h00;
  localparam int LINK_RX_RECORDS = 'h1C;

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

  function automatic logic [11:0] link_reg(int link, int offset);
    return 12'(12'h100 + 12'h20 * link + offset);
  endfunction

  logic clk_base = 0;
  logic pclk = 0;
  logic rst_n;
  logic presetn;

  logic [31:0] tx_data [4];
  logic tx_valid [4];
  logic rx_credit [4];
  logic [31:0] rx_data [2];
  logic rx_valid [2];
  logic tx_credit [2];

  logic fpga_rep_valid;
  logic [1:0] fpga_rep_link;
  logic [3:0] fpga_rep_domain;
  logic fpga_rep_polarity;
  logic [39:0] fpga_rep_time;
  logic [31:0] fpga_rep_bnd;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic [8:0] scan_out;

  int errors;
  bit finished;
  longint cycle;

  // links 0 and 1 have a peer each, links 2 and 3 none
  cetu dut (
    .clk_base(clk_base),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'h0),
    .scan_out(scan_out),
    .link0_tx_data(tx_data[0]),
    .link0_tx_valid(tx_valid[0]),
    .link0_tx_credit(tx_credit[0]),
    .link0_rx_data(rx_data[0]),
    .link0_rx_valid(rx_valid[0]),
    .link0_rx_credit(rx_credit[0]),
    .link1_tx_data(tx_data[1]),
    .link1_tx_valid(tx_valid[1]),
    .link1_tx_credit(tx_credit[1]),
    .link1_rx_data(rx_data[1]),
    .link1_rx_valid(rx_valid[1]),
    .link1_rx_credit(rx_credit[1]),
    .link2_tx_data(tx_data[2]),
    .link2_tx_valid(tx_valid[2]),
    .link2_tx_credit(1'b0),
    .link2_rx_data(32'h0),
    .link2_rx_valid(1'b0),
    .link2_rx_credit(rx_credit[2]),
    .link3_tx_data(tx_data[3]),
    .link3_tx_valid(tx_valid[3]),
    .link3_tx_credit(1'b0),
    .link3_rx_data(32'h0),
    .link3_rx_valid(1'b0),
    .link3_rx_credit(rx_credit[3]),
    .fpga_clk_in(16'h0),
    .fpga_bnd_in(32'h0),
    .fpga_rep_valid(fpga_rep_valid),
    .fpga_rep_link(fpga_rep_link),
    .fpga_rep_domain(fpga_rep_domain),
    .fpga_rep_polarity(fpga_rep_polarity),
    .fpga_rep_time(fpga_rep_time),
    .fpga_rep_bnd(fpga_rep_bnd),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq)
  );

  link_peer peer0 (
    .clk(clk_base),
    .in_data(tx_data[0]),
    .in_valid(tx_valid[0]),
    .credit_in(rx_credit[0]),
    .out_data(rx_data[0]),
    .out_valid(rx_valid[0]),
    .credit_out(tx_credit[0])
  );

  link_peer peer1 (
    .clk(clk_base),
    .in_data(tx_data[1]),
    .in_valid(tx_valid[1]),
    .credit_in(rx_credit[1]),
    .out_data(rx_data[1]),
    .out_valid(rx_valid[1]),
    .credit_out(tx_credit[1])
  );

  // clocks
  always #3.57 clk_base = ~clk_base;

  // pclk edges sit on even multiples of 10 ps and rising clk_base edges on odd ones, so the two never meet
  initial begin
    #13.32;
    forever #10 pclk = ~pclk;
  end

  task automatic fail(string tag, string message);
    errors++;
    $display("ORDER ERROR %0.1f ns %s: %s", $realtime, tag, message);
  endtask

  task automatic finish();
    if (finished)
      return;
    finished = 1;
    if (errors == 0)
      $display("ORDER PASS");
    else
      $display("ORDER FAIL %0d errors", errors);
    $finish;
  endtask

  // watchdog
  initial begin
    real watchdog_ns;
    watchdog_ns = WATCHDOG_NS;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail("watchdog", $sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    finish();
  end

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

  // apb
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 100);
    rdata = apb_prdata;
    if (waited >= 100)
      fail("apb", $sformatf("apb access to %03h never completed", address));
    else if (apb_pslverr !== 1'b0)
      fail("apb", $sformatf("apb access to %03h gave pslverr %b", address, apb_pslverr));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    apb_access(1, address, value, unused);
  endtask

  task automatic read_reg(logic [11:0] address, output logic [31:0] value);
    apb_access(0, address, 32'h0, value);
  endtask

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

  task automatic wait_run(int link);
    logic [31:0] value;
    for (int count = 0; count < STATUS_READS; count++) begin
      read_reg(link_reg(link, LINK_STATUS), value);
      if (value[1:0] === 2'd3 && (link == 0 ? peer0.state : peer1.state) == PEER_RUN)
        return;
    end
    fail("run", $sformatf("link %0d LINK_STATUS %08h, RUN not reached in %0d reads", link, value, STATUS_READS));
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

    // reset
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    #0.001;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (12) @(negedge clk_base);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk_base);
    rst_n = 1'b1;
    repeat (10) @(negedge clk_base);

    // link 0 alone in the release rule
    write_reg(REG_CTRL, REPLAY | LINK0);
    peer0.enable();
    wait_run(0);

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
