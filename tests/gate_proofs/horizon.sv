module horizon_gate_props (
  input  logic scan_en,
  input  logic [3:0] bound_valid,
  input  logic [3:0] commit
);

  (* keep *) logic assume_functional_mode;
  (* keep *) logic [3:0] reference_peer;

  assign assume_functional_mode = !scan_en;

  // load condition before the gates
  assign reference_peer = bound_valid | commit;

endmodule

bind cetu_horizon horizon_gate_props u_gate_props (.*);
