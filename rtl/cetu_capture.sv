module cetu_capture
  import cetu_pkg::*;
#(
  parameter int CAPTURE_DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [15:0] fpga_clk_in,
  input  logic [31:0] fpga_bnd_in,
  input  logic capture_en,
  input  logic [15:0] domain_en,
  input  logic [15:0][3:0] domain_links,
  input  logic preset_load,
  input  logic [39:0] preset_value,
  input  logic adjust_valid,
  input  logic [31:0] adjust_value,
  output logic [39:0] stamp,
  output logic [15:0] overflow_set,
  output logic [4:0] captured_count,
  output logic [15:0] edge_mask,
  output logic [15:0] queue_valid,
  output logic [15:0][39:0] queue_stamp,
  output logic [15:0] queue_polarity,
  output logic [15:0][31:0] queue_bnd,
  input  logic [15:0] queue_pop
);

  localparam int POINTER_BITS = (CAPTURE_DEPTH > 1) ? $clog2(CAPTURE_DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(CAPTURE_DEPTH + 1);
  localparam int STAMP_COPIES = 4;
  localparam int ENTRY_BITS = 40 + 1 + 32;

  // input and previous-sample registers
  logic [15:0] clk_sample;
  logic [15:0] clk_previous;
  logic [31:0] bnd_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_sample <= '0;
      clk_previous <= '0;
    end else begin
      clk_sample <= fpga_clk_in;
      clk_previous <= clk_sample;
    end
  end

  always_ff @(posedge clk) begin
    bnd_sample <= fpga_bnd_in;
  end

  // stamp counter
  logic [39:0] stamp_next;
  logic [39:0] stamp_offset;

  assign stamp_offset = adjust_valid ? {{8{adjust_value[31]}}, adjust_value} : 40'd0;
  assign stamp_next = preset_load ? preset_value : stamp + stamp_offset + 40'd1;

  // the copies load the same next value as the main counter and stay equal to it.
  // each feeds four domain queues, which keeps the counter within the fanout limit.
  logic [STAMP_COPIES-1:0][39:0] stamp_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= '0;
      stamp_copy <= '0;
    end else begin
      stamp <= stamp_next;
      for (int i = 0; i < STAMP_COPIES; i++) begin
        stamp_copy[i] <= stamp_next;
      end
    end
  end

  // edge detect
  logic [15:0] domain_routed;
  logic [15:0] edge_found;
  logic [15:0] queue_full;

  for (genvar d = 0; d < 16; d++) begin : g_routed
    assign domain_routed[d] = |domain_links[d];
  end

  assign edge_found = (clk_sample ^ clk_previous) & domain_en & domain_routed & {16{capture_en}};
  assign edge_mask = edge_found & ~queue_full;
  assign overflow_set = edge_found & queue_full;

  always_comb begin
    captured_count = '0;
    for (int d = 0; d < 16; d++) begin
      captured_count = captured_count + 5'(edge_mask[d]);
    end
  end

  // domain queues
  for (genvar d = 0; d < 16; d++) begin : g_queue
    logic [COUNT_BITS-1:0] count;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [CAPTURE_DEPTH-1:0][ENTRY_BITS-1:0] entry;
    logic [ENTRY_BITS-1:0] head;

    assign queue_full[d] = count == COUNT_BITS'(CAPTURE_DEPTH);
    assign queue_valid[d] = count != '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        count <= count + COUNT_BITS'(edge_mask[d]) - COUNT_BITS'(queue_pop[d]);
        if (edge_mask[d]) begin
          write_pointer <= (write_pointer == POINTER_BITS'(CAPTURE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (queue_pop[d]) begin
          read_pointer <= (read_pointer == POINTER_BITS'(CAPTURE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
      end
    end

    // one clock gate per entry
    for (genvar e = 0; e < CAPTURE_DEPTH; e++) begin : g_entry
      logic entry_clk;
      logic [ENTRY_BITS-1:0] entry_q;

      cetu_clock_gate u_gate (
        .clk(clk),
        .enable(edge_mask[d] && write_pointer == POINTER_BITS'(e)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= {stamp_copy[d / 4], clk_sample[d], bnd_sample};
      end

      assign entry[e] = entry_q;
    end

    always_comb begin
      head = entry[0];
      for (int e = 1; e < CAPTURE_DEPTH; e++) begin
        if (read_pointer == POINTER_BITS'(e)) begin
          head = entry[e];
        end
      end
    end
    assign queue_stamp[d] = head[ENTRY_BITS-1 -: 40];
    assign queue_polarity[d] = head[32];
    assign queue_bnd[d] = head[31:0];

    pop_needs_entry: assert property (@(posedge clk) disable iff (!rst_n) queue_pop[d] |-> count != '0);
  end

endmodule
