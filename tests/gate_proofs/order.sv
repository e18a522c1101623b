module order_gate_props (
  input  logic scan_en,
  input  logic push
);

  (* keep *) logic assume_functional_mode;
  (* keep *) logic reference_store;

  assign assume_functional_mode = !scan_en;

  // load condition before the gates
  assign reference_store = push;

endmodule

bind cetu_order order_gate_props u_gate_props (.*);
