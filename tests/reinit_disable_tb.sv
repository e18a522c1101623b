`timescale 1ns/1ps

module reinit_disable_tb;
  import link_peer_pkg::*;

  localparam string LOG_PREFIX = "REINIT";

  // links 0 and 1 up, replay and capture off
  localparam logic [31:0] CTRL_UP = 32'h0000_0030;

  // reinit[0] with link_en[0] cleared, link_en[1] cleared alone, link_en[2] set, reinit[3] on a disabled link
  localparam logic [31:0] CTRL_TRIAL = 32'h0000_0940;
  localparam logic [31:0] CTRL_TRIAL_READ = 32'h0000_0040;

  localparam int GRANT = PEER_QUEUE_DEPTH;
  localparam int MAX_TRIALS = 12;
  localparam int STREAM_RECORDS = 16;
  localparam real WATCHDOG_NS = 200_000.0;

  // clk_base rises at 3.57 ns and every 7.14 ns after, as set below
  localparam longint FIRST_EDGE_PS = 3570;
  localparam longint PERIOD_PS = 7140;

  typedef struct {
    logic valid [4];
    logic [31:0] data [4];
    logic credit [4];
  } pins_t;

  function automatic longint edge_ps(longint edge_number);
    return FIRST_EDGE_PS + PERIOD_PS * (edge_number - 1);
  endfunction

  // the number of the last rising clk_base edge at or before a time
  function automatic longint edge_at(longint time_ps);
    return (time_ps - FIRST_EDGE_PS) / PERIOD_PS + 1;
  endfunction

  `include "cetu_harness.svh"

  longint cycle;

  // pin log, where pins[k] holds the output registers loaded at edge k
  pins_t pins [$];
  bit noisy;

  always @(posedge clk_base) begin
    pins_t sample;
    cycle++;
    for (int link = 0; link < 4; link++) begin
      sample.valid[link] = tx_valid[link];
      sample.data[link] = tx_data[link];
      sample.credit[link] = rx_credit[link];
    end
    pins.push_back(sample);

    // link 3 has reinit written at every trial but link_en never set
    if (rst_n === 1'b1 && !noisy && (tx_valid[3] !== 1'b0 || rx_credit[3] !== 1'b0)) begin
      noisy = 1;
      fail("disabled", $sformatf("link 3 is disabled but drives tx_valid %b rx_credit %b", tx_valid[3],
                                 rx_credit[3]));
    end
  end

  task automatic check_status(int link, logic [1:0] state, bit dropped, string where);
    logic [31:0] value;
    read_reg(link_reg(link, LINK_STATUS), value);
    $display("link %0d LINK_STATUS %08h %s", link, value, where);
    if (value[1:0] !== state)
      fail("status", $sformatf("%s: link %0d LINK_STATUS %08h, state %0d, expected %0d", where, link, value,
                               value[1:0], state));
    if (value[4] !== dropped)
      fail("status", $sformatf("%s: link %0d LINK_STATUS %08h, dropped %b, expected %b", where, link, value,
                               value[4], dropped));
    if (value[5] !== 1'b0)
      fail("status", $sformatf("%s: link %0d LINK_STATUS %08h, waiting set", where, link, value));
    if (value[8] !== 1'b0)
      fail("status", $sformatf("%s: link %0d LINK_STATUS %08h, horizon_valid set", where, link, value));
  endtask

  task automatic check_credits(int link, logic [31:0] expected, string where);
    logic [31:0] value;
    read_reg(link_reg(link, LINK_CREDITS), value);
    if (value !== expected)
      fail("credits", $sformatf("%s: link %0d LINK_CREDITS %0d, expected %0d", where, link, value, expected));
  endtask

  // link 2 enters INIT1 at the edge after the performing edge and loads its first code at the edge after that
  function automatic longint performing_edge(longint from);
    for (longint k = from; k < pins.size(); k++)
      if (pins[k].valid[2] === 1'b1)
        return pins[k].data[2][31:24] === 8'hC0 ? k - 2 : -1;
    return -1;
  endfunction

  // the outputs of a link stay low from edge first to edge last
  task automatic check_quiet(int link, longint performing, longint first, longint last, string where);
    for (longint k = first; k <= last; k++) begin
      if (pins[k].valid[link] !== 1'b0) begin
        fail("pins", $sformatf("%s: link %0d sends %08h%s at edge %0d, performing edge %0d plus %0d", where, link,
                               pins[k].data[link], pins[k].data[link][31:28] inside {4'hC, 4'hD} ? " (a code)" : "",
                               k, performing, k - performing));
        return;
      end
      if (pins[k].credit[link] !== 1'b0) begin
        fail("pins", $sformatf("%s: link %0d pulses rx_credit at edge %0d, performing edge %0d plus %0d", where,
                               link, k, performing, k - performing));
        return;
      end
    end
  endtask

  function automatic bit sent_any(int link, longint first, longint last);
    for (longint k = first; k <= last; k++)
      if (pins[k].valid[link] === 1'b1)
        return 1;
    return 0;
  endfunction

  longint delta_ps;
  bit covered [2][int];

  function automatic string offsets(int link);
    string text;
    foreach (covered[link][offset])
      text = {text, $sformatf(" %0d", offset)};
    return text == "" ? " none" : text;
  endfunction

  function automatic bit all_covered();
    return covered[0].exists(-1) && covered[0].exists(0) && covered[1].exists(0) && covered[1].exists(1);
  endfunction

  // a target for the tails of one link: the cut-off edge first, then its neighbour
  function automatic int target(int link);
    if (!covered[link].exists(0))
      return 0;
    if (link == 0 && !covered[0].exists(-1))
      return -1;
    if (link == 1 && !covered[1].exists(1))
      return 1;
    return 0;
  endfunction

  task automatic stream(int link, longint tail_edge);
    for (int index = 0; index < STREAM_RECORDS; index++) begin
      if (link == 0)
        peer0.push(40'(cycle + index), 4'(index), 1'(index), {8'hB0, 8'h00, 16'(index)});
      else
        peer1.push(40'(cycle + index), 4'(index), 1'(index), {8'hB1, 8'h00, 16'(index)});
    end
    if (link == 0)
      peer0.stream(int'(tail_edge % 4));
    else
      peer1.stream(int'(tail_edge % 4));
  endtask

  task automatic restore();
    peer0.disable_link();
    peer1.disable_link();
    peer0.records.delete();
    peer1.records.delete();
    bring_up(CTRL_UP, 4'b0011);
    wait_peer_credits(0, PEER_QUEUE_DEPTH, "restore");
    wait_peer_credits(1, PEER_QUEUE_DEPTH, "restore");
  endtask

  task automatic trial(int number);
    logic [31:0] committed_before [2];
    logic [31:0] value;
    longint predicted;
    longint performing;
    longint write_edge;
    longint quiet_until;
    int expected [2];
    int want [2];
    string where;

    where = $sformatf("trial %0d", number);
    for (int link = 0; link < 2; link++) begin
      write_reg(link_reg(link, LINK_STATUS), 32'h10);
      read_reg(link_reg(link, LINK_RX_RECORDS), committed_before[link]);
      check_credits(link, GRANT, {where, ", before"});
    end
    read_reg(link_reg(0, LINK_STATUS), value);
    if (value[1:0] !== 2'd3)
      fail("status", $sformatf("%s: link 0 LINK_STATUS %08h before the write, expected RUN", where, value));

    // aim the tails of both peers at the predicted performing edge, or next to it
    // the write starts at the third pclk edge from here. Its delay to the performing edge moves by a cycle with
    // the phase of the clocks, so an aim can miss by one, and the trials go on until every offset was met.
    @(posedge pclk);
    predicted = edge_at(now_ps() + 60_000 + delta_ps);
    peer0.frames.delete();
    peer1.frames.delete();
    for (int link = 0; link < 2; link++) begin
      want[link] = target(link);
      stream(link, predicted + want[link]);
    end
    repeat (2) @(posedge pclk);

    write_edge = cycle;
    write_reg(REG_CTRL, CTRL_TRIAL);
    repeat (12) @(posedge clk_base);
    performing = performing_edge(write_edge);
    if (performing < 0) begin
      fail("marker", $sformatf("%s: link 2 sent no INIT1 after the write, or something else first", where));
      restore();
      return;
    end
    delta_ps = edge_ps(performing) - setup_ps;
    $display("%s: performing edge %0d, predicted %0d, tails aimed at %0d and %0d", where, performing, predicted,
             want[0], want[1]);
    peer0.paused = 1;
    peer1.paused = 1;

    // commits up to the last tail the link takes
    for (int link = 0; link < 2; link++) begin
      peer_frame_t frames [$];
      longint cut_off;
      if (link == 0)
        frames = peer0.frames;
      else
        frames = peer1.frames;
      cut_off = link == 0 ? performing - 1 : performing;
      expected[link] = 0;
      foreach (frames[index]) begin
        if (frames[index].tail_edge <= cut_off)
          expected[link] += frames[index].count;
        if (frames[index].tail_edge - performing >= -1 && frames[index].tail_edge - performing <= 1)
          covered[link][int'(frames[index].tail_edge - performing)] = 1;
      end
    end

    // registers after the write
    read_reg(REG_CTRL, value);
    if (value !== CTRL_TRIAL_READ)
      fail("ctrl", $sformatf("%s: CTRL reads %08h, expected %08h", where, value, CTRL_TRIAL_READ));
    for (int link = 0; link < 2; link++) begin
      read_reg(link_reg(link, LINK_RX_RECORDS), value);
      $display("%s: link %0d committed %0d records, expected %0d", where, link, value - committed_before[link],
               expected[link]);
      if (value - committed_before[link] !== 32'(expected[link]))
        fail("records", $sformatf("%s: link %0d LINK_RX_RECORDS rose by %0d, expected %0d (cut-off edge %0d)",
                                  where, link, value - committed_before[link], expected[link],
                                  link == 0 ? performing - 1 : performing));
      check_status(link, 2'd0, expected[link] > 0, {where, ", after"});
      check_credits(link, 0, {where, ", after"});
    end
    read_reg(link_reg(2, LINK_STATUS), value);
    if (value[1:0] !== 2'd1)
      fail("status", $sformatf("%s: link 2 LINK_STATUS %08h, expected INIT1", where, value));
    read_reg(link_reg(3, LINK_STATUS), value);
    if (value !== 32'h0)
      fail("disabled", $sformatf("%s: link 3 LINK_STATUS %08h, expected 0", where, value));

    // link 0 stays down
    repeat (100) @(posedge clk_base);
    check_status(0, 2'd0, expected[0] > 0, {where, ", 100 cycles later"});

    // the pins up to the next write
    quiet_until = cycle - 1;
    if (!sent_any(0, performing - 15, performing))
      fail("pins", $sformatf("%s: link 0 sent nothing in the 16 cycles before the write", where));

    // link 0 leaves RUN at the performing edge, so nothing is loaded after it
    check_quiet(0, performing, performing + 1, quiet_until, where);

    // the flit loaded at the edge after a clear alone is left open
    check_quiet(1, performing, performing + 2, quiet_until, where);

    restore();
  endtask

  initial begin
    logic [31:0] value;
    longint performing;
    int trials;
    int max_trials;

    reset_design();

    // bring-up, whose first INIT1 gives a first estimate of the write's timing
    write_reg(REG_CTRL, CTRL_UP);
    repeat (12) @(posedge clk_base);
    performing = -1;
    for (longint k = 0; k < pins.size() && performing < 0; k++)
      if (pins[k].valid[0] === 1'b1 && pins[k].data[0][31:24] === 8'hC0)
        performing = k - 2;
    if (performing < 0)
      fail("run", "link 0 sent no INIT1 after link_en[0] was set");
    delta_ps = edge_ps(performing) - setup_ps;
    peer0.enable();
    peer1.enable();
    wait_run(0);
    wait_run(1);
    wait_peer_credits(0, PEER_QUEUE_DEPTH, "bring-up");
    wait_peer_credits(1, PEER_QUEUE_DEPTH, "bring-up");

    // trials until the tails have met the cut-off edge of both links and their neighbours
    max_trials = MAX_TRIALS;
    void'($value$plusargs("max_trials=%d", max_trials));
    for (trials = 0; trials < max_trials && !(all_covered() && trials >= 2); trials++)
      trial(trials);
    if (!all_covered())
      fail("coverage", $sformatf("in %0d trials the tails met link 0's cut-off at offsets%s and link 1's at%s",
                                 trials, offsets(0), offsets(1)));
    $display("%0d trials", trials);

    read_reg(REG_IRQ_STATUS, value);
    if (value !== 32'h0)
      fail("irq", $sformatf("IRQ_STATUS %08h, the peers' frames raised an error", value));

    finish();
  end

endmodule
