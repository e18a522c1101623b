module cetu_sram_2p (
  input  logic clk,
  input  logic write_enable,
  input  logic [7:0] write_addr,
  input  logic [31:0] write_data,
  input  logic read_enable,
  input  logic [7:0] read_addr,
  output logic [31:0] read_data
);

  // the read word is left undriven, and the miter gives both copies the same free value. Both copies must then
  // drive the same pins, which are compared like outputs.
  logic [31:0] free_data;
  (* keep *) logic [40:0] observe_write;
  (* keep *) logic [8:0] observe_read;

  assign observe_write = write_enable ? {1'b1, write_addr, write_data} : '0;
  assign observe_read = read_enable ? {1'b1, read_addr} : '0;

  // the macro holds its output between reads
  always_ff @(posedge clk) begin
    if (read_enable)
      read_data <= free_data;
  end

endmodule
