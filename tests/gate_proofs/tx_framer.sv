module tx_framer_gate_props (
  input  logic scan_en,
  input  logic buffer_write,
  input  logic [3:0] write_pointer
);

  (* keep *) logic assume_functional_mode;
  (* keep *) logic [11:0] reference_entry;

  assign assume_functional_mode = !scan_en;

  // entry writes, gated in the same way before the gates
  for (genvar e = 0; e < 12; e++) begin : g_entry
    assign reference_entry[e] = buffer_write && write_pointer == 4'(e);
  end

endmodule

bind cetu_tx_framer tx_framer_gate_props u_gate_props (.*);
