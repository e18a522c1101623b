// formal stand-in that passes the clock straight through. It is kept as a
// cell, so that the proof script can read its enable and find its registers.
(* keep_hierarchy *)
module cetu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
