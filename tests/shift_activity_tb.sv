`timescale 1ns/1ps

module shift_activity_tb;

  localparam int CHAINS = 9;
  localparam real HALF_PERIOD = 20.0;

  logic clk_base = 1'b0;
  logic pclk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD) clk_base = ~clk_base;
  always #(HALF_PERIOD) pclk = ~pclk;

  cetu dut (
    .clk_base(clk_base),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .link0_tx_data(),
    .link0_tx_valid(),
    .link0_tx_credit(1'b0),
    .link0_rx_data('0),
    .link0_rx_valid(1'b0),
    .link0_rx_credit(),
    .link1_tx_data(),
    .link1_tx_valid(),
    .link1_tx_credit(1'b0),
    .link1_rx_data('0),
    .link1_rx_valid(1'b0),
    .link1_rx_credit(),
    .link2_tx_data(),
    .link2_tx_valid(),
    .link2_tx_credit(1'b0),
    .link2_rx_data('0),
    .link2_rx_valid(1'b0),
    .link2_rx_credit(),
    .link3_tx_data(),
    .link3_tx_valid(),
    .link3_tx_credit(1'b0),
    .link3_rx_data('0),
    .link3_rx_valid(1'b0),
    .link3_rx_credit(),
    .fpga_clk_in('0),
    .fpga_bnd_in('0),
    .fpga_rep_valid(),
    .fpga_rep_link(),
    .fpga_rep_domain(),
    .fpga_rep_polarity(),
    .fpga_rep_time(),
    .fpga_rep_bnd(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .apb_irq()
  );

  // longest chain from the stitch report
  int longest;

  initial begin
    string report;
    string clock;
    string first;
    string last;
    int file;
    int index;
    int count;
    int found;

    if (!$value$plusargs("chain_report=%s", report)) begin
      $fatal(1, "no +chain_report given");
    end
    file = $fopen(report, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", report);
    end
    found = 0;
    longest = 0;
    while ($fscanf(file, "chain %d %s %d %s %s\n", index, clock, count, first, last) == 5) begin
      if (index < 0 || index >= CHAINS || count < 1) begin
        $fatal(1, "bad chain line %0d in %s", found, report);
      end
      if (count > longest) begin
        longest = count;
      end
      found++;
    end
    if (!$feof(file) || found != CHAINS) begin
      $fatal(1, "%s: %0d chains read, not %0d", report, found, CHAINS);
    end
    $fclose(file);
  end

  // alternating load, then the dumped window
  // The dump starts at a falling edge once every chain is full, so its first rising edge opens a whole cycle.
  // Every chain output must alternate through the window, or the chains were not full of the pattern.
  initial begin
    string dump;
    int cycles;
    int misses;
    logic [CHAINS-1:0] previous;

    if (!$value$plusargs("dump=%s", dump)) begin
      $fatal(1, "no +dump given");
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 20;
    end
    wait (longest > 0);

    repeat (longest + 4) begin
      @(negedge clk_base);
      scan_in = ~scan_in;
    end

    $dumpfile(dump);
    $dumpvars(2, dut);
    misses = 0;
    previous = scan_out;
    repeat (cycles + 1) begin
      @(negedge clk_base);
      if ($isunknown(scan_out) || scan_out !== ~previous) begin
        if (misses < 5) begin
          $display("scan_out %b after %b", scan_out, previous);
        end
        misses++;
      end
      previous = scan_out;
      scan_in = ~scan_in;
    end
    $dumpflush;

    $display("shift window: %0d cycles after %0d to fill, %0d misses", cycles, longest + 4, misses);
    if (misses != 0) begin
      $error("SHIFT FAIL");
    end else begin
      $display("SHIFT PASS");
    end
    $finish;
  end

endmodule
