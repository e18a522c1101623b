module trial_top (
  input  logic clk_base,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out,

  output logic [31:0] link0_tx_data,
  output logic link0_tx_valid,
  input  logic link0_tx_credit,
  input  logic [31:0] link0_rx_data,
  input  logic link0_rx_valid,
  output logic link0_rx_credit,

  output logic [31:0] link1_tx_data,
  output logic link1_tx_valid,
  input  logic link1_tx_credit,
  input  logic [31:0] link1_rx_data,
  input  logic link1_rx_valid,
  output logic link1_rx_credit,

  output logic [31:0] link2_tx_data,
  output logic link2_tx_valid,
  input  logic link2_tx_credit,
  input  logic [31:0] link2_rx_data,
  input  logic link2_rx_valid,
  output logic link2_rx_credit,

  output logic [31:0] link3_tx_data,
  output logic link3_tx_valid,
  input  logic link3_tx_credit,
  input  logic [31:0] link3_rx_data,
  input  logic link3_rx_valid,
  output logic link3_rx_credit,

  input  logic [15:0] fpga_clk_in,
  input  logic [31:0] fpga_bnd_in,
  output logic fpga_rep_valid,
  output logic [1:0] fpga_rep_link,
  output logic [3:0] fpga_rep_domain,
  output logic fpga_rep_polarity,
  output logic [39:0] fpga_rep_time,
  output logic [31:0] fpga_rep_bnd,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic apb_irq
);

  cetu u_cetu (.*);

endmodule
