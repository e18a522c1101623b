`timescale 1ns/1ps

module horizon_status_tb;

  localparam string LOG_PREFIX = "HSTAT";

  localparam logic [1:0] DISABLED = 2'd0;
  localparam logic [1:0] RUN = 2'd3;

  // links 0 and 1 are each other's peer, links 2 and 3 have none
  localparam logic [3:0] RUNNING = 4'b0011;

  localparam int STATUS_READS = 100;
  localparam real WATCHDOG_NS = 200_000.0;

  `define CETU_NO_PEERS
  `include "cetu_harness.svh"

  // tx of link 0 drives rx of link 1 and the reverse, with the credits crossed the same way
  assign rx_data = '{tx_data[1], tx_data[0], 32'h0, 32'h0};
  assign rx_valid = '{tx_valid[1], tx_valid[0], 1'b0, 1'b0};
  assign tx_credit = '{rx_credit[1], rx_credit[0], 1'b0, 1'b0};

  // links without a peer must stay silent, reported once each
  bit noisy [4];

  always @(posedge clk_base)
    if (rst_n === 1'b1)
      for (int link = 2; link < 4; link++)
        if (!noisy[link] && (tx_valid[link] !== 1'b0 || rx_credit[link] !== 1'b0)) begin
          noisy[link] = 1;
          fail("", $sformatf("link %0d is disabled but drives tx_valid %b rx_credit %b", link, tx_valid[link],
                             rx_credit[link]));
        end

  // status checks
  task automatic check_status(int link, logic [1:0] state, bit horizon_valid, bit rx_lost, string where);
    logic [31:0] value;
    read_reg(link_reg(link, LINK_STATUS), value);
    $display("link %0d LINK_STATUS %08h %s", link, value, where);
    if (value[1:0] !== state)
      fail("", $sformatf("%s: link %0d LINK_STATUS %08h, state (bits 1:0) %0d, expected %0d", where, link, value,
                         value[1:0], state));
    if (value[8] !== horizon_valid)
      fail("", $sformatf("%s: link %0d LINK_STATUS %08h, bit 8 horizon_valid %b, expected %b", where, link, value,
                         value[8], horizon_valid));
    if (value[6] !== rx_lost)
      fail("", $sformatf("%s: link %0d LINK_STATUS %08h, bit 6 rx_lost %b, expected %b", where, link, value,
                         value[6], rx_lost));
    if ((value & ~32'h143) !== 32'h0)
      fail("", $sformatf("%s: link %0d LINK_STATUS %08h, expected 0 outside state, rx_lost and horizon_valid", where,
                         link, value));
  endtask

  // a disabled link whose peer still runs loses the peer's bounds
  task automatic check_all(logic [3:0] running, logic [3:0] lost, string where);
    for (int link = 0; link < 4; link++)
      check_status(link, running[link] ? RUN : DISABLED, running[link], lost[link], where);
  endtask

  task automatic wait_state(int link, logic [1:0] state);
    logic [31:0] value;
    for (int count = 0; count < STATUS_READS; count++) begin
      read_reg(link_reg(link, LINK_STATUS), value);
      if (value[1:0] === state)
        return;
    end
    fail("", $sformatf("link %0d LINK_STATUS %08h, state never reached %0d in %0d reads", link, value, state,
                       STATUS_READS));
  endtask

  // the bit rises at no fixed edge after the first bound, so it is polled
  task automatic wait_horizon(int link);
    logic [31:0] value;
    for (int count = 0; count < STATUS_READS; count++) begin
      read_reg(link_reg(link, LINK_STATUS), value);
      if (value[8] === 1'b1)
        return;
    end
    fail("", $sformatf("link %0d LINK_STATUS %08h, bit 8 horizon_valid never set in %0d reads", link, value,
                       STATUS_READS));
  endtask

  // bounds keep arriving from the running peer, so its horizon must rise between two reads
  task automatic check_horizon_moves(int link);
    logic [31:0] first;
    logic [31:0] second;
    read_reg(link_reg(link, LINK_HORIZON_LO), first);
    repeat (20) @(posedge clk_base);
    read_reg(link_reg(link, LINK_HORIZON_LO), second);
    $display("link %0d LINK_HORIZON_LO %08h then %08h", link, first, second);
    if ($isunknown(second) || second === first)
      fail("", $sformatf("link %0d LINK_HORIZON_LO %08h then %08h, no bound arrived", link, first, second));
  endtask

  initial begin
    logic [31:0] value;

    reset_design();

    read_reg(REG_ID, value);
    if (value[31:4] !== {24'hCE70_01, 2'd3, cetu_pkg::METAL_REVISION})
      fail("", $sformatf("ID reads %08h", value));

    for (int link = 0; link < 4; link++)
      check_status(link, DISABLED, 0, 0, "after reset");

    // bring-up of links 0 and 1
    for (int link = 0; link < 4; link++)
      if (RUNNING[link])
        write_reg(link_reg(link, LINK_DELAY), 32'd1);
    write_reg(REG_CTRL, {24'h0, RUNNING, 4'b0010});
    for (int link = 0; link < 4; link++)
      if (RUNNING[link])
        wait_state(link, RUN);

    // horizons and status
    for (int link = 0; link < 4; link++)
      if (RUNNING[link])
        wait_horizon(link);
    for (int link = 0; link < 4; link++)
      if (RUNNING[link])
        check_horizon_moves(link);
    check_all(RUNNING, 4'b0000, "links 0 and 1 in RUN");

    repeat (200) @(posedge clk_base);
    check_all(RUNNING, 4'b0000, "200 cycles later");

    // link 1 taken down
    // link 0 keeps RUN and its last horizon, because a silent peer neither ends the session nor sends a code
    write_reg(REG_CTRL, {24'h0, 4'b0001, 4'b0010});
    repeat (10) @(posedge clk_base);
    check_all(4'b0001, 4'b0010, "link 1 disabled");
    repeat (200) @(posedge clk_base);
    check_all(4'b0001, 4'b0010, "link 1 disabled, 200 cycles later");

    finish();
  end

endmodule
