module cetu_sram_2p (
  input  logic clk,
  input  logic write_enable,
  input  logic [7:0] write_addr,
  input  logic [31:0] write_data,
  input  logic read_enable,
  input  logic [7:0] read_addr,
  output logic [31:0] read_data
);

  // port 0 only writes and port 1 only reads. Selects are active low and the
  // byte mask is tied high, as in the remap of "Adding Memory Blocks Generated
  // By Foundry Compiler" (replies on polarities and the mask port). The read
  // data is taken at the next rising edge, before this macro drives it
  // unknown again.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0(clk),
    .csb0(~write_enable),
    .web0(1'b0),
    .wmask0(4'hf),
    .addr0(write_addr),
    .din0(write_data),
    .dout0(),
    .clk1(clk),
    .csb1(~read_enable),
    .addr1(read_addr),
    .dout1(read_data)
  );

endmodule
