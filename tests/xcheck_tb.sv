`timescale 1ns/1ps

module xcheck_tb;

  logic clk_base = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;

  logic [3:0] tx_valid;
  logic [3:0] rx_credit;
  logic fpga_rep_valid;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;

  always #3.57 clk_base = ~clk_base;
  always #10.0 pclk = ~pclk;

  cetu dut (
    .clk_base(clk_base),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .link0_tx_data(),
    .link0_tx_valid(tx_valid[0]),
    .link0_tx_credit(1'b1),
    .link0_rx_data('0),
    .link0_rx_valid(1'b0),
    .link0_rx_credit(rx_credit[0]),
    .link1_tx_data(),
    .link1_tx_valid(tx_valid[1]),
    .link1_tx_credit(1'b1),
    .link1_rx_data('0),
    .link1_rx_valid(1'b0),
    .link1_rx_credit(rx_credit[1]),
    .link2_tx_data(),
    .link2_tx_valid(tx_valid[2]),
    .link2_tx_credit(1'b1),
    .link2_rx_data('0),
    .link2_rx_valid(1'b0),
    .link2_rx_credit(rx_credit[2]),
    .link3_tx_data(),
    .link3_tx_valid(tx_valid[3]),
    .link3_tx_credit(1'b1),
    .link3_rx_data('0),
    .link3_rx_valid(1'b0),
    .link3_rx_credit(rx_credit[3]),
    .fpga_clk_in('0),
    .fpga_bnd_in('0),
    .fpga_rep_valid(fpga_rep_valid),
    .fpga_rep_link(),
    .fpga_rep_domain(),
    .fpga_rep_polarity(),
    .fpga_rep_time(),
    .fpga_rep_bnd(),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq)
  );

  // checks start once the reset has been held for four cycles
  bit checking;
  bit stalled;
  int unknown;
  int samples;

  always @(negedge clk_base) begin
    if (checking) begin
      samples++;
      if ($isunknown({tx_valid, rx_credit, fpga_rep_valid})) begin
        if (unknown < 10) begin
          $display("%t: unknown link or replay control: tx_valid %b rx_credit %b fpga_rep_valid %b",
                   $time, tx_valid, rx_credit, fpga_rep_valid);
        end
        unknown++;
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      samples++;
      if ($isunknown({apb_pready, apb_pslverr, apb_irq})) begin
        if (unknown < 10) begin
          $display("%t: unknown apb control: pready %b pslverr %b irq %b", $time, apb_pready, apb_pslverr, apb_irq);
        end
        unknown++;
      end
    end
  end

  task automatic apb_read(input logic [11:0] address);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    do @(negedge pclk); while (apb_pready !== 1'b1);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    int reset_cycles;

    reset_cycles = 8;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    // reset from an unknown start
    if (reset_cycles > 0) begin
      repeat (4) @(posedge pclk);
      checking = 1'b1;
      repeat (reset_cycles) @(posedge pclk);
    end else begin
      rst_n = 1'b1;
      presetn = 1'b1;
      repeat (4) @(posedge pclk);
      checking = 1'b1;
    end
    @(negedge clk_base);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;

    // idle, then reads of the first registers
    repeat (40) @(posedge clk_base);
    fork
      begin
        apb_read(12'h000);
        apb_read(12'h004);
      end
      begin
        repeat (200) @(posedge pclk);
        $display("apb read timed out");
        stalled = 1'b1;
      end
    join_any
    disable fork;
    repeat (40) @(posedge clk_base);

    $display("%0d samples, %0d unknown", samples, unknown);
    if (unknown != 0 || stalled) begin
      $error("XCHECK FAIL");
      $finish;
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
