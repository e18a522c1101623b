`timescale 1ns/1ps

module cetu_port_monitor (
  input logic clk_base,
  input logic rst_n,
  input logic presetn,
  input logic link0_tx_valid,
  input logic [31:0] link0_tx_data,
  input logic link0_rx_credit,
  input logic link1_tx_valid,
  input logic [31:0] link1_tx_data,
  input logic link1_rx_credit,
  input logic link2_tx_valid,
  input logic [31:0] link2_tx_data,
  input logic link2_rx_credit,
  input logic link3_tx_valid,
  input logic [31:0] link3_tx_data,
  input logic link3_rx_credit,
  input logic fpga_rep_valid,
  input logic [1:0] fpga_rep_link,
  input logic [3:0] fpga_rep_domain,
  input logic fpga_rep_polarity,
  input logic [39:0] fpga_rep_time,
  input logic [31:0] fpga_rep_bnd,
  input logic apb_pready,
  input logic apb_pslverr,
  input logic [31:0] apb_prdata,
  input logic apb_irq
);

  // scan_out is left out because scan is stitched only in the ihp layout

  string path;
  int file;
  longint cycle;
  real period_ns;

  initial begin
    period_ns = 7.14;
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("port_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $fatal(1, "cannot write %s", path);
      end
      $fwrite(file, "# cycle%s\n", " link0_tx_valid:1 link0_tx_data:32 link0_rx_credit:1 link1_tx_valid:1 link1_tx_data:32 link1_rx_credit:1 link2_tx_valid:1 link2_tx_data:32 link2_rx_credit:1 link3_tx_valid:1 link3_tx_data:32 link3_rx_credit:1 fpga_rep_valid:1 fpga_rep_link:2 fpga_rep_domain:4 fpga_rep_polarity:1 fpga_rep_time:40 fpga_rep_bnd:32 apb_pready:1 apb_pslverr:1 apb_prdata:32 apb_irq:1");
    end
  end

  // sampled a quarter period after the rising edge, where no cell or bench event falls
  always @(posedge clk_base) begin
    cycle++;
    if (file != 0 && rst_n === 1'b1 && presetn === 1'b1) begin
      #(period_ns / 4.0);
      $fwrite(file, "%0d %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b\n", cycle, link0_tx_valid, link0_tx_data, link0_rx_credit, link1_tx_valid, link1_tx_data, link1_rx_credit, link2_tx_valid, link2_tx_data, link2_rx_credit, link3_tx_valid, link3_tx_data, link3_rx_credit, fpga_rep_valid, fpga_rep_link, fpga_rep_domain, fpga_rep_polarity, fpga_rep_time, fpga_rep_bnd, apb_pready, apb_pslverr, apb_prdata, apb_irq);
    end
  end

  final begin
    if (file != 0) begin
      $fclose(file);
    end
  end

endmodule

bind cetu cetu_port_monitor u_port_monitor (.*);
