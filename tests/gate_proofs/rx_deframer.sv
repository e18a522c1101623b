module rx_deframer_gate_props (
  input  logic scan_en,
  input  logic header_flit,
  input  logic edge_flit
);

  (* keep *) logic assume_functional_mode;
  (* keep *) logic reference_start;
  (* keep *) logic reference_edge;

  assign assume_functional_mode = !scan_en;

  // load conditions before the gates
  assign reference_start = header_flit;
  assign reference_edge = edge_flit;

endmodule

bind cetu_rx_deframer rx_deframer_gate_props u_gate_props (
  .scan_en,
  .header_flit(flit_valid && parse == EXPECT_START),
  .edge_flit(flit_valid && parse == EXPECT_EDGE)
);
