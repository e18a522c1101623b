module capture_gate_props #(
  parameter int CAPTURE_DEPTH = 2,
  parameter int POINTER_BITS = 1
) (
  input  logic scan_en,
  input  logic [15:0] edge_mask,
  input  logic [15:0][POINTER_BITS-1:0] write_pointers
);

  (* keep *) logic assume_functional_mode;
  (* keep *) logic [16*CAPTURE_DEPTH-1:0] reference_entry;

  assign assume_functional_mode = !scan_en;

  // entry writes, gated in the same way before the gates
  for (genvar d = 0; d < 16; d++) begin : g_queue
    for (genvar e = 0; e < CAPTURE_DEPTH; e++) begin : g_entry
      assign reference_entry[d * CAPTURE_DEPTH + e] = edge_mask[d] && write_pointers[d] == POINTER_BITS'(e);
    end
  end

endmodule

bind cetu_capture capture_gate_props #(
  .CAPTURE_DEPTH(CAPTURE_DEPTH),
  .POINTER_BITS(POINTER_BITS)
) u_gate_props (
  .scan_en,
  .edge_mask,
  .write_pointers({g_queue[15].write_pointer, g_queue[14].write_pointer, g_queue[13].write_pointer,
    g_queue[12].write_pointer, g_queue[11].write_pointer, g_queue[10].write_pointer, g_queue[9].write_pointer,
    g_queue[8].write_pointer, g_queue[7].write_pointer, g_queue[6].write_pointer, g_queue[5].write_pointer,
    g_queue[4].write_pointer, g_queue[3].write_pointer, g_queue[2].write_pointer, g_queue[1].write_pointer,
    g_queue[0].write_pointer})
);
