module regs_gate_props (
  input  logic scan_en,
  input  logic write_ctrl,
  input  logic write_irq_enable,
  input  logic write_preset_low,
  input  logic write_preset_high,
  input  logic write_domain_en,
  input  logic write_links_low,
  input  logic write_links_high,
  input  logic [3:0] write_link_delay
);

  (* keep *) logic assume_functional_mode;
  (* keep *) logic reference_ctrl;
  (* keep *) logic reference_irq_enable;
  (* keep *) logic reference_preset_low;
  (* keep *) logic reference_preset_high;
  (* keep *) logic reference_domain_en;
  (* keep *) logic reference_links_low;
  (* keep *) logic reference_links_high;
  (* keep *) logic [3:0] reference_link_delay;

  assign assume_functional_mode = !scan_en;

  // bank writes, gated in the same way before the gates
  assign reference_ctrl = write_ctrl;
  assign reference_irq_enable = write_irq_enable;
  assign reference_preset_low = write_preset_low;
  assign reference_preset_high = write_preset_high;
  assign reference_domain_en = write_domain_en;
  assign reference_links_low = write_links_low;
  assign reference_links_high = write_links_high;
  assign reference_link_delay = write_link_delay;

endmodule

bind cetu_regs regs_gate_props u_gate_props (.*);
