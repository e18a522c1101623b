  // a horizon set by a commit alone, with a last stamp ending in binary 111 so that every low bit counts
  task automatic commit_horizons(logic [39:0] base);
    logic [39:0] mark;

    for (int link = 0; link < 4; link++) begin
      mark = {base[39:3] + 37'(256 * link), 3'b111};
      for (int other = 0; other < 4; other++)
        if (other != link)
          peer[other].raise_floor(mark + 1000);
      peer[link].hold_bounds = 1;
      wait_base(60);
      push(link, mark - 3);
      push(link, mark);
      wait_base(100);
      expect_held(link, 0, $sformatf("link %0d records below every other horizon", link));
      check_horizon(link, mark, $sformatf("link %0d horizon from a commit", link));
      peer[link].hold_bounds = 0;
      peer[link].raise_floor(mark + 1000);
      wait_base(60);
    end
  endtask


  // link 1 runs out of credit and its buffer fills, so order select holds a record for links 0 and 1. Link 0
  // is idle with credit, and its bound must rise to that record's stamp, the oldest one it has not sent
  task automatic blocked_bound();
    logic [39:0] held;

    fpga_quiet();
    wait_drained(3000);
    set_links(32'h3333_3333, 32'h3333_3333);

    // spend the credits of link 1
    peer[1].withhold = 1;
    peer[1].drain_percent = 0;
    fpga_sparse(16'hFFFF, 2, 4);
    for (int waited = 0; waited < 4000 && peer[1].design_credits > 0; waited += 10)
      wait_base(10);
    fpga_quiet();
    if (peer[1].design_credits > 0)
      fail($sformatf("blocked bound: link 1 still holds %0d credits", peer[1].design_credits));

    // single edges until the order holds
    for (int domain = 0; domain < 12; domain++) begin
      force_edges(16'(1 << domain));
      wait_base(6);
    end
    wait_base(200);
    if (capture.outstanding(0) == 0)
      fail("blocked bound: link 0 sent every record, so none was held for it");
    else begin
      held = capture.counter_at(capture.expected[0][0].edge0);
      if (!peer[0].bound_rx_valid || peer[0].last_bound_rx != held)
        fail($sformatf("blocked bound: link 0 last bound %010h valid %0d while a record with stamp %010h was held",
                       peer[0].last_bound_rx, peer[0].bound_rx_valid, held));
      $display("blocked bound: link 0 owes %0d records, bound %010h, held stamp %010h", capture.outstanding(0),
               peer[0].last_bound_rx, held);
    end

    peer[1].withhold = 0;
    peer[1].drain_percent = 100;
    wait_drained(3000);
    set_links(32'hFFFF_FFFF, 32'hFFFF_FFFF);
  endtask


  // the trial top's own cases, run after the block bench's cases of the same test
  task automatic own_cases(string test);
    case (test)
      "order": commit_horizons(latest_floor() + 100);
      "backpressure": blocked_bound();
      default: ;
    endcase
  endtask
