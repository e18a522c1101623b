module link_queue_gate_props (
  input  logic scan_en,
  input  logic may_pop,
  input  logic pop,
  input  logic wr_valid,
  input  logic macro_valid
);

  (* keep *) logic assume_functional_mode;
  (* keep *) logic assume_pop_within_may_pop;
  (* keep *) logic reference_write;
  (* keep *) logic reference_read;

  // inputs, the pop relation is proved in the merge
  assign assume_functional_mode = !scan_en;
  assign assume_pop_within_may_pop = !pop || may_pop;

  // load conditions before the gates
  assign reference_write = wr_valid;
  assign reference_read = macro_valid;

endmodule

bind cetu_link_queue link_queue_gate_props u_gate_props (.*);
