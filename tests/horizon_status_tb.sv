`timescale 1ns/1ps

module horizon_status_tb;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam int LINK_STATUS = 'h00;
  localparam int LINK_HORIZON_LO = 'h08;
  localparam int LINK_DELAY = 'h14;

  localparam logic [1:0] DISABLED = 2'd0;
  localparam logic [1:0] RUN = 2'd3;

  // links 0 and 1 are each other's peer, links 2 and 3 have none
  localparam logic [3:0] RUNNING = 4'b0011;

  localparam int STATUS_READS = 100;
  localparam real WATCHDOG_NS = 200_000.0;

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

  // tx of link 0 drives rx of link 1 and the reverse, with the credits crossed the same way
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
    .link0_tx_credit(rx_credit[1]),
    .link0_rx_data(tx_data[1]),
    .link0_rx_valid(tx_valid[1]),
    .link0_rx_credit(rx_credit[0]),
    .link1_tx_data(tx_data[1]),
    .link1_tx_valid(tx_valid[1]),
    .link1_tx_credit(rx_credit[0]),
    .link1_rx_data(tx_data[0]),
    .link1_rx_valid(tx_valid[0]),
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

  // clocks
  always #3.57 clk_base = ~clk_base;

  // pclk edges sit on even multiples of 10 ps and rising clk_base edges on odd ones, so the two never meet
  initial begin
    #13.32;
    forever #10 pclk = ~pclk;
  end

  task automatic fail(string message);
    errors++;
    $display("HSTAT ERROR %0.1f ns: %s", $realtime, message);
  endtask

  task automatic finish();
    if (finished)
      return;
    finished = 1;
    if (errors == 0)
      $display("HSTAT PASS");
    else
      $display("HSTAT FAIL %0d errors", errors);
    $finish;
  endtask

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog expired after %0.0f ns", WATCHDOG_NS));
    finish();
  end

  // links without a peer must stay silent, reported once each
  bit noisy [4];

  always @(posedge clk_base)
    if (rst_n === 1'b1)
      for (int link = 2; link < 4; link++)
        if (!noisy[link] && (tx_valid[link] !== 1'b0 || rx_credit[link] !== 1'b0)) begin
          noisy[link] = 1;
          fail($sformatf("link %0d is disabled but drives tx_valid %b rx_credit %b", link, tx_valid[link],
                         rx_credit[link]));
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
      fail($sformatf("apb access to %03h never completed", address));
    else if (apb_pslverr !== 1'b0)
      fail($sformatf("apb access to %03h gave pslverr %b", address, apb_pslverr));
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

  // status checks
  task automatic check_status(int link, logic [1:0] state, bit horizon_valid, string where);
    logic [31:0] value;
    read_reg(link_reg(link, LINK_STATUS), value);
    $display("link %0d LINK_STATUS %08h %s", link, value, where);
    if (value[1:0] !== state)
      fail($sformatf("%s: link %0d LINK_STATUS %08h, state (bits 1:0) %0d, expected %0d", where, link, value,
                     value[1:0], state));
    if (value[8] !== horizon_valid)
      fail($sformatf("%s: link %0d LINK_STATUS %08h, bit 8 horizon_valid %b, expected %b", where, link, value,
                     value[8], horizon_valid));
    if ((value & ~32'h103) !== 32'h0)
      fail($sformatf("%s: link %0d LINK_STATUS %08h, expected 0 outside state and horizon_valid", where, link,
                     value));
  endtask

  task automatic check_all(logic [3:0] running, string where);
    for (int link = 0; link < 4; link++)
      check_status(link, running[link] ? RUN : DISABLED, running[link], where);
  endtask

  task automatic wait_state(int link, logic [1:0] state);
    logic [31:0] value;
    for (int count = 0; count < STATUS_READS; count++) begin
      read_reg(link_reg(link, LINK_STATUS), value);
      if (value[1:0] === state)
        return;
    end
    fail($sformatf("link %0d LINK_STATUS %08h, state never reached %0d in %0d reads", link, value, state,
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
    fail($sformatf("link %0d LINK_STATUS %08h, bit 8 horizon_valid never set in %0d reads", link, value,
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
      fail($sformatf("link %0d LINK_HORIZON_LO %08h then %08h, no bound arrived", link, first, second));
  endtask

  initial begin
    logic [31:0] value;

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

    read_reg(REG_ID, value);
    if (value[31:4] !== 28'hCE7_0010)
      fail($sformatf("ID reads %08h", value));

    for (int link = 0; link < 4; link++)
      check_status(link, DISABLED, 0, "after reset");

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
    check_all(RUNNING, "links 0 and 1 in RUN");

    repeat (200) @(posedge clk_base);
    check_all(RUNNING, "200 cycles later");

    // link 1 taken down
    // link 0 keeps RUN and its last horizon, because a silent peer neither ends the session nor sends a code
    write_reg(REG_CTRL, {24'h0, 4'b0001, 4'b0010});
    repeat (10) @(posedge clk_base);
    check_all(4'b0001, "link 1 disabled");
    repeat (200) @(posedge clk_base);
    check_all(4'b0001, "link 1 disabled, 200 cycles later");

    finish();
  end

endmodule
