`timescale 1ns/1ps

module cetu_peer_loop_tb;
  import cetu_ref::*;

  logic clk = 0;
  longint cycle;

  cetu_ref_board board_a;
  cetu_ref_board board_b;
  cetu_ref_capture capture_a;
  cetu_ref_capture capture_b;
  cetu_link_peer peer_a;
  cetu_link_peer peer_b;

  logic [31:0] a_to_b_data;
  bit a_to_b_valid;
  bit a_to_b_credit;
  logic [31:0] b_to_a_data;
  bit b_to_a_valid;
  bit b_to_a_credit;

  always #5 clk = ~clk;

  // each peer sees the other through its own wire, so the pin values are swapped each edge
  always @(posedge clk) begin
    logic [31:0] data_a;
    logic [31:0] data_b;
    bit valid_a;
    bit valid_b;
    bit credit_a;
    bit credit_b;
    cycle++;
    peer_a.step(cycle, b_to_a_data, b_to_a_valid, b_to_a_credit, data_a, valid_a, credit_a);
    peer_b.step(cycle, a_to_b_data, a_to_b_valid, a_to_b_credit, data_b, valid_b, credit_b);
    a_to_b_data = data_a;
    a_to_b_valid = valid_a;
    a_to_b_credit = credit_a;
    b_to_a_data = data_b;
    b_to_a_valid = valid_b;
    b_to_a_credit = credit_b;
  end

  // what one peer sends is what the other must receive
  always @(negedge clk) begin
    edge_t item;
    rec_t rec;
    while (peer_a.pushed.size() > 0) begin
      rec = peer_a.pushed.pop_front();
      item.edge0 = longint'(rec.stamp);
      item.domain = rec.domain;
      item.polarity = rec.polarity;
      item.bnd = rec.bnd;
      item.uncontended = 0;
      capture_b.add(1, item);
    end
  end

  task automatic expect_count(string what, int actual, int low, int high);
    if (actual < low || actual > high)
      fail($sformatf("loop %s = %0d, expected %0d..%0d", what, actual, low, high));
  endtask

  function automatic rec_t make(logic [39:0] stamp, logic [3:0] domain);
    rec_t rec;
    rec.stamp = stamp;
    rec.domain = domain;
    rec.polarity = 1'b1;
    rec.bnd = 32'(stamp);
    return rec;
  endfunction

  task automatic check_board();
    cetu_ref_board merge;
    merge = new();
    merge.rule_write(4'hF, 1);
    merge.rule_settles(0);
    merge.tick(0);
    for (int link = 0; link < 4; link++)
      merge.bound(link, 40'hFF_FFFF_FF00);
    merge.commit(0, make(40'hFF_FFFF_FFFE, 1), 10);
    merge.commit(1, make(40'h00_0000_0001, 2), 11);
    merge.commit(2, make(40'hFF_FFFF_FFFE, 3), 12);
    merge.bound(3, 40'h00_0000_0010);
    merge.bound(0, 40'h00_0000_0005);
    merge.bound(2, 40'h00_0000_0005);
    merge.release_record(0, make(40'hFF_FFFF_FFFE, 1), 40'h0, 1);
    merge.release_record(2, make(40'hFF_FFFF_FFFE, 3), 40'h0, 1);
    merge.release_record(1, make(40'h00_0000_0001, 2), 40'h0, 1);
    expect_count("board complaints on a good order", errors, 0, 0);

    expected_failures = 2;
    merge.commit(0, make(40'h00_0000_0008, 4), 20);
    merge.commit(1, make(40'h00_0000_0007, 5), 21);
    merge.release_record(0, make(40'h00_0000_0008, 4), 40'h0, 1);
    expect_count("complaints left after a wrong order", expected_failures, 0, 0);
    expected_failures = 0;
  endtask

  // links out of the rule neither leave nor hold back, and records of a link that leaves are discarded
  task automatic check_rule();
    cetu_ref_board merge;
    rec_t dropped[$];
    int start_errors;
    logic [39:0] value;

    start_errors = errors;
    merge = new();
    merge.rule_write(4'b0011, 1);
    merge.rule_settles(1);
    merge.tick(1);
    merge.bound(1, 40'h060);
    merge.commit(0, make(40'h050, 1), 1);
    merge.release_record(0, make(40'h050, 1), 40'h0, 1);
    expect_count("complaints with links 2 and 3 out of the rule", errors - start_errors, 0, 0);

    // link 1 leaves with two records: one is released while the write settles, the other is discarded
    merge.bound(0, 40'h065);
    merge.commit(1, make(40'h062, 2), 1);
    merge.commit(1, make(40'h070, 3), 1);
    merge.commit(1, make(40'h071, 4), 1);
    merge.rule_write(4'b0001, 1);
    merge.release_record(1, make(40'h062, 2), 40'h0, 1);
    merge.commit(0, make(40'h080, 5), 1);
    merge.release_record(0, make(40'h080, 5), 40'h0, 1);
    expect_count("held during the write", merge.held(1), 2, 2);
    merge.rule_settles(7);
    merge.tick(7);
    expect_count("held after the write", merge.held(1), 0, 0);
    expect_count("dropped expected", merge.dropped_expected(1), 1, 1);
    merge.commit(0, make(40'h090, 6), 7);
    merge.release_record(0, make(40'h090, 6), 40'h0, 1);
    expect_count("complaints while link 1 is out", errors - start_errors, 0, 0);

    // a discarded record released after the link came back, and one released while it is out
    merge.rule_write(4'b0011, 1);
    merge.rule_settles(9);
    merge.tick(9);
    expect_count("horizon of a link back in the rule", merge.promise_valid[1], 0, 0);
    merge.bound(1, 40'h0A0);
    expected_failures = 2;
    merge.release_record(1, make(40'h070, 3), 40'h0, 1);
    expect_count("complaints left after a discarded record was released", expected_failures, 0, 0);
    start_errors = errors;
    merge.bound(0, 40'h0B0);
    merge.commit(1, make(40'h0A8, 7), 9);
    merge.release_record(1, make(40'h0A8, 7), 40'h0, 1);
    expect_count("complaints on a new record of a link back in the rule", errors - start_errors, 0, 0);

    merge.bound(0, 40'h200);
    merge.bound(1, 40'h200);
    expected_failures = 3;
    merge.commit(2, make(40'h0B0, 8), 9);
    merge.release_record(2, make(40'h0B0, 8), 40'h0, 1);
    expect_count("complaints left after a release on a link out of the rule", expected_failures, 0, 0);

    // frames after the performing edge were never committed, and the earlier ones are discarded
    start_errors = errors;
    merge.dropped_cleared(2);
    merge.rule_write(4'b0011, 1);
    merge.rule_settles(12);
    merge.tick(12);
    merge.commit(2, make(40'h0B8, 9), 13);
    merge.commit(2, make(40'h0B9, 10), 14);
    merge.cut_disabled(2, 14);
    expect_count("records of link 2 committed", merge.committed_total[2], 2, 2);
    expect_count("dropped expected after the cut", merge.dropped_expected(2), 1, 1);
    merge.dropped_cleared(2);
    merge.cut_disabled(2, 13);
    expect_count("dropped expected with every commit cut", merge.dropped_expected(2), 0, 0);
    expect_count("complaints on a cut of a disabled link", errors - start_errors, 0, 0);

    // commits and bounds from the cut on are taken back, in order
    start_errors = errors;
    merge.tick(20);
    merge.commit(1, make(40'h210, 9), 20);
    merge.tick(22);
    merge.commit(1, make(40'h211, 10), 22);
    merge.tick(23);
    merge.bound(1, 40'h215);
    merge.tick(24);
    merge.commit(1, make(40'h216, 11), 24);
    merge.cut(1, 22, dropped);
    expect_count("records cut", dropped.size(), 2, 2);
    expect_count("first record cut", int'(dropped[0].stamp), 'h211, 'h211);
    expect_count("records left", merge.held(1), 1, 1);
    expect_count("promise after the cut", int'(merge.promise[1]), 'h210, 'h210);
    expect_count("complaints on the cut", errors - start_errors, 0, 0);

    // a head is due once every other link's head or horizon has been past it for the whole age
    merge = new();
    merge.rule_write(4'b0011, 1);
    merge.rule_settles(1);
    merge.tick(1);
    merge.tick(2);
    merge.commit(0, make(40'h010, 1), 2);
    merge.bound(1, 40'h020);
    expect_count("due too early", merge.due(30, 40, 40'h100, 1), 0, 0);
    expect_count("due after the age", merge.due(50, 40, 40'h100, 1), 1, 1);
    merge.tick(60);
    merge.invalidate(1);
    expect_count("due after an invalidation", merge.due(90, 40, 40'h100, 1), 0, 0);
    merge.tick(61);
    merge.bound(1, 40'h008);
    expect_count("due behind a horizon", merge.due(200, 40, 40'h100, 1), 0, 0);
    expect_count("promise since", merge.promise_since(1, 150, value), 1, 1);
  endtask

  initial begin
    board_a = new();
    board_b = new();
    capture_a = new();
    capture_b = new();
    capture_b.offset = 0;
    capture_b.offset_known = 1;
    capture_b.active[1] = 1;
    capture_a.set_approx(0);
    peer_a = new(0, board_a, capture_a);
    peer_b = new(1, board_b, capture_b);
    peer_a.delay = 1;
    peer_b.delay = 3;
    peer_a.set_counter(0);
    peer_b.set_counter(40'h12_3456);
    peer_a.auto_generate = 1;
    peer_a.generate_percent = 100;
    peer_a.log_pushes = 1;
    peer_b.drain_percent = 30;

    repeat (3) @(negedge clk);
    peer_a.enable();
    repeat (5) @(negedge clk);
    peer_b.enable();
    repeat (3000) @(negedge clk);

    expect_count("peer a state", peer_a.state, 3, 3);
    expect_count("peer b state", peer_b.state, 3, 3);
    expect_count("records received", peer_b.records_rx, 1000, 1000000);
    expect_count("credits held", peer_a.credits + peer_a.credit_pulses_in_flight() + peer_a.sent.size() + peer_b.occupancy
                 + peer_b.grant_count, 0, QUEUE_ENTRIES);

    // a corrupted record flit must be the only complaint
    expected_failures = 1;
    capture_b.lenient[1] = 1;
    peer_a.corrupt = 1;
    repeat (200) @(negedge clk);
    expect_count("complaints left after corruption", expected_failures, 0, 0);

    // restart of one side regrants exactly the free entries
    peer_a.hold_tx = 1;
    peer_a.auto_generate = 0;
    repeat (100) @(negedge clk);
    peer_b.drain_percent = 100;
    repeat (400) @(negedge clk);
    peer_a.restart_expected = 1;
    peer_b.restart();
    repeat (400) @(negedge clk);
    $display("loop: b occupancy %0d grants %0d, a credits %0d", peer_b.occupancy, peer_b.grant_count, peer_a.credits);
    expect_count("credits after restart", peer_a.credits, QUEUE_ENTRIES, QUEUE_ENTRIES);
    expect_count("peer b runs again", peer_b.run_entries, 2, 2);

    // the release scoreboard takes the right order and refuses a wrong one
    check_board();
    check_rule();

    $display("loop: a sent %0d records in %0d frames, %0d bounds, b received %0d records, %0d bounds",
             peer_a.records_tx, peer_a.frames_tx, peer_a.bounds_tx, peer_b.records_rx, peer_b.bounds_rx);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
