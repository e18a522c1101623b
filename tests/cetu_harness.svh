// included in the body of a directed bench, after its LOG_PREFIX, WATCHDOG_NS and import of link_peer_pkg
// a bench that wires the links itself defines CETU_NO_PEERS first

`ifndef CETU_DUT
`define CETU_DUT cetu
`endif

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_STAMP_LO = 12'h010;
  localparam logic [11:0] REG_STAMP_HI = 12'h014;
  localparam logic [11:0] REG_STAMP_PRESET_LO = 12'h018;
  localparam logic [11:0] REG_STAMP_PRESET_HI = 12'h01C;
  localparam logic [11:0] REG_STAMP_CMD = 12'h020;
  localparam logic [11:0] REG_OVERFLOW = 12'h02C;
  localparam logic [11:0] REG_DOMAIN_LINKS_LO = 12'h030;
  localparam logic [11:0] REG_DOMAIN_LINKS_HI = 12'h034;
  localparam logic [11:0] REG_CAPTURED = 12'h03C;

  localparam int LINK_STATUS = 'h00;
  localparam int LINK_CREDITS = 'h04;
  localparam int LINK_HORIZON_LO = 'h08;
  localparam int LINK_HORIZON_HI = 'h0C;
  localparam int LINK_DELAY = 'h14;
  localparam int LINK_TX_RECORDS = 'h18;
  localparam int LINK_RX_RECORDS = 'h1C;

  localparam int RUN_READS = 40;

  function automatic logic [11:0] link_reg(int link, int offset);
    return 12'(12'h100 + 12'h20 * link + offset);
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  logic clk_base = 0;
  logic pclk = 0;
  logic rst_n;
  logic presetn;

  logic [31:0] tx_data [4];
  logic tx_valid [4];
  logic tx_credit [4];
  logic [31:0] rx_data [4];
  logic rx_valid [4];
  logic rx_credit [4];
  logic [15:0] fpga_clk_in = 16'h0;
  logic [31:0] fpga_bnd_in = 32'h0;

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

  // the time of the last apb setup phase
  longint setup_ps;

  `CETU_DUT dut (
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
    .link2_tx_credit(tx_credit[2]),
    .link2_rx_data(rx_data[2]),
    .link2_rx_valid(rx_valid[2]),
    .link2_rx_credit(rx_credit[2]),
    .link3_tx_data(tx_data[3]),
    .link3_tx_valid(tx_valid[3]),
    .link3_tx_credit(tx_credit[3]),
    .link3_rx_data(rx_data[3]),
    .link3_rx_valid(rx_valid[3]),
    .link3_rx_credit(rx_credit[3]),
    .fpga_clk_in(fpga_clk_in),
    .fpga_bnd_in(fpga_bnd_in),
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

`ifndef CETU_NO_PEERS
  // a peer on every link, where one that is never enabled holds its link's inputs low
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

  link_peer peer2 (
    .clk(clk_base),
    .in_data(tx_data[2]),
    .in_valid(tx_valid[2]),
    .credit_in(rx_credit[2]),
    .out_data(rx_data[2]),
    .out_valid(rx_valid[2]),
    .credit_out(tx_credit[2])
  );

  link_peer peer3 (
    .clk(clk_base),
    .in_data(tx_data[3]),
    .in_valid(tx_valid[3]),
    .credit_in(rx_credit[3]),
    .out_data(rx_data[3]),
    .out_valid(rx_valid[3]),
    .credit_out(tx_credit[3])
  );
`endif

  // clocks
  always #3.57 clk_base = ~clk_base;

  // pclk edges sit on even multiples of 10 ps and rising clk_base edges on odd ones, so the two never meet
  initial begin
    #13.32;
    forever #10 pclk = ~pclk;
  end

  // verdict
  task automatic fail(string tag, string message);
    errors++;
    $display("%s ERROR %0.1f ns%s: %s", LOG_PREFIX, $realtime, tag == "" ? "" : {" ", tag}, message);
  endtask

  task automatic finish();
    if (finished)
      return;
    finished = 1;
    if (errors == 0)
      $display("%s PASS", LOG_PREFIX);
    else
      $display("%s FAIL %0d errors", LOG_PREFIX, errors);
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

  // apb
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(posedge pclk);
    setup_ps = now_ps();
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

  // reset
  task automatic reset_design();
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
  endtask

`ifndef CETU_NO_PEERS
  // peers by number
  function automatic int peer_state(int link);
    case (link)
      0: return peer0.state;
      1: return peer1.state;
      2: return peer2.state;
      default: return peer3.state;
    endcase
  endfunction

  // rules of the link that a peer found broken in the design's frames
  task automatic report_violations(int link, ref peer_violation_t found [$]);
    while (found.size() > 0) begin
      fail(found[0].tag, $sformatf("link %0d peer: %s", link, found[0].text));
      void'(found.pop_front());
    end
  endtask

  always @(negedge clk_base) begin
    report_violations(0, peer0.violations);
    report_violations(1, peer1.violations);
    report_violations(2, peer2.violations);
    report_violations(3, peer3.violations);
  end

  // the design's credits as a peer holds them, all 256 once the design's queue is empty
  function automatic int peer_credits(int link);
    case (link)
      0: return peer0.credits;
      1: return peer1.credits;
      2: return peer2.credits;
      default: return peer3.credits;
    endcase
  endfunction

  task automatic wait_peer_credits(int link, int count, string where);
    for (int waited = 0; waited < 400 && peer_credits(link) < count; waited++)
      @(posedge clk_base);
    if (peer_credits(link) < count)
      fail("setup", $sformatf("%s: peer %0d holds %0d credits, expected %0d", where, link, peer_credits(link), count));
  endtask

  task automatic enable_peer(int link);
    case (link)
      0: peer0.enable();
      1: peer1.enable();
      2: peer2.enable();
      default: peer3.enable();
    endcase
  endtask

  task automatic wait_run(int link);
    logic [31:0] value;
    for (int count = 0; count < RUN_READS; count++) begin
      read_reg(link_reg(link, LINK_STATUS), value);
      if (value[1:0] === 2'd3 && peer_state(link) == PEER_RUN)
        return;
    end
    fail("run", $sformatf("link %0d LINK_STATUS %08h, RUN not reached in %0d reads", link, value, RUN_READS));
  endtask

  // CTRL written, then the peers of the given links enabled and each link waited for in RUN
  task automatic bring_up(logic [31:0] ctrl, logic [3:0] links);
    write_reg(REG_CTRL, ctrl);
    for (int link = 0; link < 4; link++)
      if (links[link])
        enable_peer(link);
    for (int link = 0; link < 4; link++)
      if (links[link])
        wait_run(link);
  endtask
`endif
