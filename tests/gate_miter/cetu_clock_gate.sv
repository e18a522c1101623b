// kept as a cell, so the miter script can find each gate's enable and registers
(* keep_hierarchy *)
module cetu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
