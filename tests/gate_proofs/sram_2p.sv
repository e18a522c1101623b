// formal stand-in for the macro. The read data is left undriven, and the
// proof script makes it free in every cycle, which covers any contents.
module cetu_sram_2p (
  input  logic clk,
  input  logic write_enable,
  input  logic [7:0] write_addr,
  input  logic [31:0] write_data,
  input  logic read_enable,
  input  logic [7:0] read_addr,
  output logic [31:0] read_data
);

  logic [31:0] free_data;

  assign read_data = free_data;

endmodule
