`timescale 1ns/1ps

module cetu_extra_tb;
  import link_peer_pkg::*;

  localparam string LOG_PREFIX = "BENCH";

  localparam logic [31:0] CTRL_CAPTURE = 32'h0000_0001;
  localparam logic [31:0] CTRL_REPLAY = 32'h0000_0002;

  // records leave within a few cycles of their decision, so this leaves room for the frame and the queue
  localparam int RELEASE_LIMIT = 200;
  localparam int BOUND_WINDOW = 64;
  localparam int IDLE_CYCLES = 1000;
  localparam real WATCHDOG_NS = 100_000.0;

  `include "../cetu_harness.svh"

  longint cycle;

  always @(posedge clk_base)
    cycle++;

  // released records
  typedef struct {
    longint edge_index;
    int link;
    peer_record_t record;
  } release_t;

  release_t releases [$];

  always @(posedge clk_base)
    if (rst_n === 1'b1 && fpga_rep_valid === 1'b1)
      releases.push_back('{cycle, int'(fpga_rep_link),
                          '{fpga_rep_time, fpga_rep_domain, fpga_rep_polarity, fpga_rep_bnd}});

  // peers by number
  function automatic int bound_count(int link);
    case (link)
      0: return peer0.rx_bound_values.size();
      1: return peer1.rx_bound_values.size();
      2: return peer2.rx_bound_values.size();
      default: return peer3.rx_bound_values.size();
    endcase
  endfunction

  function automatic logic [39:0] bound_value(int link, int index);
    case (link)
      0: return peer0.rx_bound_values[index];
      1: return peer1.rx_bound_values[index];
      2: return peer2.rx_bound_values[index];
      default: return peer3.rx_bound_values[index];
    endcase
  endfunction

  function automatic longint bound_cycle(int link, int index);
    case (link)
      0: return peer0.rx_bound_cycles[index];
      1: return peer1.rx_bound_cycles[index];
      2: return peer2.rx_bound_cycles[index];
      default: return peer3.rx_bound_cycles[index];
    endcase
  endfunction

  function automatic int record_count(int link);
    case (link)
      0: return peer0.rx_records.size();
      1: return peer1.rx_records.size();
      2: return peer2.rx_records.size();
      default: return peer3.rx_records.size();
    endcase
  endfunction

  function automatic logic [39:0] record_stamp(int link, int index);
    case (link)
      0: return peer0.rx_records[index].stamp;
      1: return peer1.rx_records[index].stamp;
      2: return peer2.rx_records[index].stamp;
      default: return peer3.rx_records[index].stamp;
    endcase
  endfunction

  function automatic longint record_cycle(int link, int index);
    case (link)
      0: return peer0.rx_record_cycles[index];
      1: return peer1.rx_record_cycles[index];
      2: return peer2.rx_record_cycles[index];
      default: return peer3.rx_record_cycles[index];
    endcase
  endfunction

  function automatic int frame_faults(int link);
    case (link)
      0: return peer0.rx_bad_bounds + peer0.rx_cut;
      1: return peer1.rx_bad_bounds + peer1.rx_cut;
      2: return peer2.rx_bad_bounds + peer2.rx_cut;
      default: return peer3.rx_bad_bounds + peer3.rx_cut;
    endcase
  endfunction

  task automatic wait_design_credits(int link, logic [31:0] count, string where);
    logic [31:0] value;
    for (int reads = 0; reads < 40; reads++) begin
      read_reg(link_reg(link, LINK_CREDITS), value);
      if (value === count)
        return;
    end
    fail("setup", $sformatf("%s: link %0d LINK_CREDITS %0d, expected %0d", where, link, value, count));
  endtask

  task automatic read_stamp(output logic [39:0] stamp);
    logic [31:0] low;
    logic [31:0] high;
    read_reg(REG_STAMP_LO, low);
    read_reg(REG_STAMP_HI, high);
    stamp = {high[7:0], low};
  endtask

  task automatic read_horizon(int link, output logic [39:0] horizon);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] again;
    read_reg(link_reg(link, LINK_HORIZON_HI), high);
    read_reg(link_reg(link, LINK_HORIZON_LO), low);
    read_reg(link_reg(link, LINK_HORIZON_HI), again);
    if (again !== high)
      read_reg(link_reg(link, LINK_HORIZON_LO), low);
    horizon = {again[7:0], low};
  endtask

  function automatic int find_release(int link, peer_record_t record);
    foreach (releases[index])
      if (releases[index].link == link && releases[index].record.stamp === record.stamp &&
          releases[index].record.domain === record.domain && releases[index].record.polarity === record.polarity &&
          releases[index].record.bnd === record.bnd)
        return index;
    return -1;
  endfunction

  // waits up to a limit for one record, and reports where it left
  task automatic expect_release(int link, peer_record_t record, string where);
    longint start;
    start = cycle;
    while (find_release(link, record) < 0 && cycle < start + RELEASE_LIMIT)
      @(posedge clk_base);
    if (find_release(link, record) < 0)
      fail("release", $sformatf("%s: link %0d record stamp %010h bnd %08h not released within %0d cycles", where,
                                link, record.stamp, record.bnd, RELEASE_LIMIT));
  endtask

  // the edge word reaches the peer at edge 8 after a pin change in the cycle that ends at edge 0, while the link
  // sends lower-bound frames in every idle slot
  task automatic capture_latency(int domain, int link, int trial);
    longint change_edge;
    int records;
    records = record_count(link);
    @(negedge clk_base);
    fpga_bnd_in <= 32'hB0B0_1000 + 32'(trial);
    fpga_clk_in[domain] <= ~fpga_clk_in[domain];
    change_edge = cycle + 1;

    // the peer holds the record from its boundary word, one edge after the edge word
    while (record_count(link) == records && cycle < change_edge + 40)
      @(negedge clk_base);
    if (record_count(link) == records)
      fail("latency", $sformatf("trial %0d: no record on link %0d for the change before edge %0d", trial, link,
                                change_edge));
    else if (cycle - 1 - change_edge != 8)
      fail("latency", $sformatf("trial %0d: link %0d took the edge word %0d edges after the change, expected 8",
                                trial, link, cycle - 1 - change_edge));
  endtask

  // the horizon of a peer raised by a committed frame, with no bound after it. Link 1 is enabled after link 0's
  // records have left, so its peer can hold records older than those, which the horizon of link 0 alone releases
  task automatic commit_horizon();
    logic [39:0] now;
    logic [39:0] stamp;
    logic [39:0] horizon;
    logic [31:0] value;
    peer_record_t first;
    peer_record_t last;
    peer_record_t older;
    peer_record_t equal;
    int index;

    write_reg(REG_DOMAIN_LINKS_LO, 32'h0);
    write_reg(REG_DOMAIN_LINKS_HI, 32'h0);
    bring_up(CTRL_REPLAY | 32'h10, 4'b0001);
    wait_peer_credits(0, PEER_QUEUE_DEPTH, "link 0 alone");

    // the last stamp of the frame ends in binary 111
    read_stamp(now);
    stamp = {now[39:3] + 37'd256, 3'b111};
    first = '{stamp - 40'd5, 4'd3, 1'b1, 32'hC0DE_0001};
    last = '{stamp, 4'd5, 1'b0, 32'hC0DE_0002};
    peer0.push(first.stamp, first.domain, first.polarity, first.bnd);
    peer0.push(last.stamp, last.domain, last.polarity, last.bnd);
    expect_release(0, first, "link 0 alone");
    expect_release(0, last, "link 0 alone");
    if (find_release(0, last) < find_release(0, first))
      fail("order", "link 0 records left out of queue order");
    if (peer0.frames.size() != 1)
      fail("setup", $sformatf("peer 0 sent %0d record frames, expected 1", peer0.frames.size()));

    read_horizon(0, horizon);
    read_reg(link_reg(0, LINK_STATUS), value);
    if (horizon !== stamp || value[8] !== 1'b1)
      fail("horizon", $sformatf("link 0 horizon %010h valid %b after a commit up to %010h", horizon, value[8],
                                stamp));

    // below the horizon the record of link 1 leaves, at the horizon it waits because link 1 is above link 0
    bring_up(CTRL_REPLAY | 32'h30, 4'b0010);
    wait_peer_credits(1, PEER_QUEUE_DEPTH, "link 1 enabled");
    older = '{stamp - 40'd1, 4'd7, 1'b1, 32'hC0DE_0011};
    equal = '{stamp, 4'd8, 1'b0, 32'hC0DE_0012};
    peer1.push(older.stamp, older.domain, older.polarity, older.bnd);
    peer1.push(equal.stamp, equal.domain, equal.polarity, equal.bnd);
    expect_release(1, older, "below the horizon of link 0");
    repeat (RELEASE_LIMIT) @(posedge clk_base);
    index = find_release(1, equal);
    if (index >= 0)
      fail("order", $sformatf("link 1 record at the horizon %010h of link 0 left at edge %0d with no bound above it",
                              stamp, releases[index].edge_index));

    // a bound above the stamp lets it go
    peer0.set_bound(stamp + 40'd1);
    expect_release(1, equal, "after a bound of link 0");

    if (releases.size() != 4)
      fail("release", $sformatf("%0d records released, expected 4", releases.size()));
    foreach (releases[index_seen])
      $display("released link %0d stamp %010h domain %0d bnd %08h at edge %0d", releases[index_seen].link,
               releases[index_seen].record.stamp, releases[index_seen].record.domain,
               releases[index_seen].record.bnd, releases[index_seen].edge_index);
  endtask

  // lower-bound frames in idle slots on every link in RUN, after a record on links 0 and 2
  task automatic idle_bounds();
    longint edge_start;
    longint edge_end;
    longint previous;
    longint since;
    int bounds;
    int records;
    logic [31:0] value;

    // domain 0 to link 0 and domain 1 to link 2
    write_reg(REG_DOMAIN_LINKS_LO, 32'h0000_0041);
    write_reg(REG_DOMAIN_LINKS_HI, 32'h0);
    bring_up(CTRL_CAPTURE | 32'hF0, 4'b1111);
    for (int link = 0; link < 4; link++)
      wait_design_credits(link, PEER_QUEUE_DEPTH, "idle bounds");
    repeat (100) @(posedge clk_base);

    // one edge for each, link 0 first
    @(negedge clk_base);
    fpga_bnd_in <= 32'hB0B0_0000;
    fpga_clk_in[0] <= 1'b1;
    repeat (5) @(negedge clk_base);
    fpga_bnd_in <= 32'hB0B0_0002;
    fpga_clk_in[1] <= 1'b1;
    edge_start = cycle;
    repeat (IDLE_CYCLES) @(posedge clk_base);
    edge_end = cycle;

    for (int link = 0; link < 4; link++) begin
      records = record_count(link);
      bounds = bound_count(link);
      if (records != (link == 0 || link == 2 ? 1 : 0))
        fail("setup", $sformatf("link %0d sent %0d records", link, records));
      if (frame_faults(link) != 0)
        fail("format", $sformatf("link %0d sent %0d lower-bound frames with a bad crc or cut short", link,
                                 frame_faults(link)));

      // every window after the last record, or after the edges for links without one
      since = records > 0 ? record_cycle(link, records - 1) : edge_start;
      previous = since;
      for (int index = 0; index < bounds; index++) begin
        if (bound_cycle(link, index) <= since)
          continue;
        if (bound_cycle(link, index) - previous > BOUND_WINDOW) begin
          fail("idle", $sformatf("link %0d sent no lower-bound frame from edge %0d to %0d", link, previous,
                                 bound_cycle(link, index)));
          break;
        end
        previous = bound_cycle(link, index);
      end
      if (edge_end - previous > BOUND_WINDOW)
        fail("idle", $sformatf("link %0d sent no lower-bound frame from edge %0d to the end at %0d", link, previous,
                               edge_end));

      // bounds never fall, and never below a stamp sent before them
      for (int index = 0; index < bounds; index++) begin
        if (index > 0 && stamp_before(bound_value(link, index), bound_value(link, index - 1)))
          fail("bound", $sformatf("link %0d bound %0d is %010h after %010h", link, index, bound_value(link, index),
                                  bound_value(link, index - 1)));
        for (int record = 0; record < records; record++)
          if (record_cycle(link, record) < bound_cycle(link, index) &&
              stamp_before(bound_value(link, index), record_stamp(link, record)))
            fail("bound", $sformatf("link %0d bound %010h is below the record stamp %010h sent before it", link,
                                    bound_value(link, index), record_stamp(link, record)));
      end
      $display("link %0d: %0d records, %0d lower-bound frames, last bound %010h", link, records, bounds,
               bounds > 0 ? bound_value(link, bounds - 1) : 40'h0);
    end

    // single edges at every phase of the bound traffic
    for (int trial = 0; trial < 16; trial++) begin
      capture_latency(trial % 2, 2 * (trial % 2), trial);
      repeat (20 + trial % 4) @(posedge clk_base);
    end

    read_reg(REG_IRQ_STATUS, value);
    if (value !== 32'h0)
      fail("irq", $sformatf("IRQ_STATUS %08h", value));
  endtask

  // records for links 0 and 1 while link 1 has no credit, so its buffer fills and the order holds a record
  // for both. Link 0 is then idle, and its bound rises to the held record's stamp, the oldest not yet sent.
  // Peer 1 starts with a full queue of an earlier stay, so it grants nothing until it has released them.
  // Then the counter jumps 2^27 and more ahead, and a record for both links waits until each peer has released
  // the twelve records it holds
  task automatic blocked_bounds();
    int sent;
    int bounds;
    logic [39:0] held;
    logic [39:0] last_bound;
    logic [39:0] now;
    logic [39:0] preset;

    write_reg(REG_DOMAIN_LINKS_LO, 32'h0000_3333);
    write_reg(REG_DOMAIN_LINKS_HI, 32'h0);
    peer1.held = PEER_QUEUE_DEPTH;
    bring_up(CTRL_CAPTURE | 32'h30, 4'b0011);
    wait_design_credits(0, PEER_QUEUE_DEPTH, "blocked bounds");
    repeat (50) @(posedge clk_base);

    for (int index = 0; index < 12; index++) begin
      @(negedge clk_base);
      fpga_bnd_in <= 32'hB10C_0000 + 32'(index);
      fpga_clk_in[index % 4] <= ~fpga_clk_in[index % 4];
      repeat (5) @(negedge clk_base);
    end
    repeat (200) @(posedge clk_base);
    sent = record_count(0);
    bounds = bound_count(0);
    last_bound = bounds > 0 ? bound_value(0, bounds - 1) : 40'h0;
    if (sent == 12 || record_count(1) != 0)
      fail("setup", $sformatf("links 0 and 1 sent %0d and %0d records, expected link 0 held back", sent,
                              record_count(1)));

    peer1.release_all();
    repeat (PEER_QUEUE_DEPTH + 150) @(posedge clk_base);
    if (record_count(0) != 12 || record_count(1) != 12)
      fail("setup", $sformatf("links 0 and 1 sent %0d and %0d records, expected 12 each", record_count(0),
                              record_count(1)));
    else begin
      held = record_stamp(0, sent);
      if (last_bound !== held)
        fail("bound", $sformatf("link 0 last bound %010h while a record with stamp %010h was held for it", last_bound,
                                held));
      $display("link 0: %0d records before the hold, bound %010h, held stamp %010h", sent, last_bound, held);
    end
    if (frame_faults(0) != 0 || frame_faults(1) != 0)
      fail("format", "a lower-bound frame with a bad crc or cut short");

    // a record far after the last one
    read_stamp(now);
    preset = now + 40'h0800_0000 + 40'd5000;
    write_reg(REG_STAMP_PRESET_LO, preset[31:0]);
    write_reg(REG_STAMP_PRESET_HI, {24'h0, preset[39:32]});
    write_reg(REG_STAMP_CMD, 32'h1);
    @(negedge clk_base);
    fpga_bnd_in <= 32'hB10C_0100;
    fpga_clk_in[0] <= ~fpga_clk_in[0];
    repeat (200) @(posedge clk_base);
    if (record_count(0) != 12 || record_count(1) != 12)
      fail("clean", $sformatf("links 0 and 1 sent %0d and %0d records, expected 12 each while a record 2^27 %s",
                              record_count(0), record_count(1), "after the last waits for the peers to release"));

    peer0.release_all();
    peer1.release_all();
    repeat (100) @(posedge clk_base);
    read_stamp(now);
    for (int link = 0; link < 2; link++) begin
      if (record_count(link) != 13)
        fail("clean", $sformatf("link %0d sent %0d records after its peer released all, expected 13", link,
                                record_count(link)));
      else if (stamp_before(record_stamp(link, 12), preset) || stamp_before(now, record_stamp(link, 12)))
        fail("stamp", $sformatf("link %0d record stamp %010h, preset %010h, counter %010h after", link,
                                record_stamp(link, 12), preset, now));
    end
  endtask

  initial begin
    string test;
    reset_design();
    if (!$value$plusargs("test=%s", test))
      test = "commit_horizon";
    case (test)
      "commit_horizon": commit_horizon();
      "idle_bounds": idle_bounds();
      "blocked_bounds": blocked_bounds();
      default: fail("test", $sformatf("unknown test %s", test));
    endcase
    finish();
  end

endmodule
