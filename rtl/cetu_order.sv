module cetu_order
  import cetu_pkg::*;
#(
  parameter int CAPTURE_DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [15:0][3:0] domain_links,
  input  logic [3:0] framer_ready,
  input  logic [39:0] stamp,
  input  logic [15:0] edge_mask,
  input  logic [15:0] queue_valid,
  input  logic [15:0][39:0] queue_stamp,
  input  logic [15:0] queue_polarity,
  input  logic [15:0][31:0] queue_bnd,
  output logic [15:0] queue_pop,
  output logic order_valid,
  output record_t order_record,
  output logic [3:0] order_links,
  output logic [39:0] order_floor,
  output logic [15:0] unsent
);

  // every stored mask names at least one queued edge, so the head register and
  // the store together never need more than 16 * CAPTURE_DEPTH entries
  localparam int STORE_DEPTH = 16 * CAPTURE_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(STORE_DEPTH + 1);

  logic head_valid;
  logic [15:0] head_mask;
  logic [STORE_DEPTH-1:0][15:0] store;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] store_count;

  // lowest domain of the head mask
  logic [15:0] select;
  logic [3:0] select_domain;
  logic [3:0] select_links;
  logic [39:0] select_stamp;
  logic select_polarity;
  logic [31:0] select_bnd;

  assign select = head_mask & (~head_mask + 16'd1);

  always_comb begin
    select_domain = '0;
    select_links = '0;
    select_stamp = '0;
    select_polarity = 1'b0;
    select_bnd = '0;
    for (int d = 0; d < 16; d++) begin
      if (select[d]) begin
        select_domain = select_domain | 4'(d);
        select_links = select_links | domain_links[d];
        select_stamp = select_stamp | queue_stamp[d];
        select_polarity = select_polarity | queue_polarity[d];
        select_bnd = select_bnd | queue_bnd[d];
      end
    end
  end

  // issue when every framer of the record is ready
  logic issue;
  logic [15:0] head_rest;
  logic head_done;
  logic push;
  logic store_pop;
  logic store_push;

  logic [15:0] store_head;

  always_comb begin
    store_head = store[0];
    for (int i = 1; i < STORE_DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        store_head = store[i];
      end
    end
  end

  assign issue = head_valid && (select_links & ~framer_ready) == 4'd0;
  assign queue_pop = issue ? select : 16'd0;
  assign head_rest = head_mask & ~queue_pop;
  assign head_done = !head_valid || head_rest == 16'd0;
  assign push = edge_mask != 16'd0;
  assign store_pop = head_done && store_count != '0;
  assign store_push = push && !(head_done && store_count == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_mask <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      store_count <= '0;
    end else begin
      if (!head_done) begin
        head_mask <= head_rest;
      end else if (store_pop) begin
        head_mask <= store_head;
      end else begin
        head_mask <= edge_mask;
      end
      head_valid <= !head_done || store_count != '0 || push;
      if (store_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (store_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      store_count <= store_count + COUNT_BITS'(store_push) - COUNT_BITS'(store_pop);
    end
  end

  // the slot is written on every push, also when the mask goes straight to the head, to keep
  // the issue decision off the store enables. the pointer advances only on a real push.
  logic store_clk;

  cetu_clock_gate u_gate_store (
    .clk(clk),
    .enable(push),
    .test_enable(scan_en),
    .gated_clk(store_clk)
  );

  always_ff @(posedge store_clk) begin
    store[write_pointer] <= edge_mask;
  end

  // record register and floor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    order_record.stamp <= select_stamp;
    order_record.domain <= select_domain;
    order_record.polarity <= select_polarity;
    order_record.bnd <= select_bnd;
    order_links <= select_links;
    order_floor <= head_valid ? select_stamp : stamp;
  end

  // a record issued with an empty mask goes to no link
  assign unsent = (order_valid && order_links == 4'd0) ? 16'd1 << order_record.domain : 16'd0;

  store_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    store_push |-> store_count != COUNT_BITS'(STORE_DEPTH) || store_pop);
  one_record_per_cycle: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(queue_pop));
  head_has_record: assert property (@(posedge clk) disable iff (!rst_n) (queue_pop & ~queue_valid) == 16'd0);
  mask_never_empty: assert property (@(posedge clk) disable iff (!rst_n) head_valid |-> head_mask != 16'd0);

endmodule
