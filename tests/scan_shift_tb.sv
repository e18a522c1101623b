`timescale 1ns/1ps

module scan_shift_tb;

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

  // chain lengths from the stitch report
  int length [CHAINS];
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
      length[index] = count;
      if (count > longest) begin
        longest = count;
      end
      found++;
    end
    if (!$feof(file)) begin
      $fatal(1, "unparsed line after chain %0d in %s", found, report);
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "%s lists %0d chains, not %0d", report, found, CHAINS);
    end
  end

  // pattern and check
  // every chain takes its own pseudo-random stream, so a chain that is one flop short or long, or wired to another
  // chain's output, fails within a few bits
  bit [CHAINS-1:0] sent [$];
  int errors [CHAINS];
  int checked [CHAINS];
  logic [31:0] lfsr [CHAINS];

  initial begin
    int cycles;

    foreach (lfsr[chain]) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    wait (longest > 0);
    cycles = 2 * longest + 64;

    repeat (cycles) begin
      @(negedge clk_base);
      foreach (length[chain]) begin
        int age;
        age = sent.size() - length[chain];
        if (age >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== sent[age][chain]) begin
            if (errors[chain] < 5) begin
              $display("chain %0d bit %0d: scan_out %b, sent %b", chain, age, scan_out[chain], sent[age][chain]);
            end
            errors[chain]++;
          end
        end
      end
      foreach (lfsr[chain]) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      sent.push_back(scan_in);
    end

    foreach (length[chain]) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d errors", chain, length[chain], checked[chain], errors[chain]);
    end
    foreach (errors[chain]) begin
      if (errors[chain] != 0 || checked[chain] < length[chain]) begin
        $error("SCAN FAIL");
        $finish;
      end
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
