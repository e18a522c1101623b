module cetu
  import cetu_pkg::*;
#(
  parameter int CAPTURE_DEPTH = 1
) (
  input  logic clk_base,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out,

  output logic [31:0] link0_tx_data,
  output logic link0_tx_valid,
  input  logic link0_tx_credit,
  input  logic [31:0] link0_rx_data,
  input  logic link0_rx_valid,
  output logic link0_rx_credit,

  output logic [31:0] link1_tx_data,
  output logic link1_tx_valid,
  input  logic link1_tx_credit,
  input  logic [31:0] link1_rx_data,
  input  logic link1_rx_valid,
  output logic link1_rx_credit,

  output logic [31:0] link2_tx_data,
  output logic link2_tx_valid,
  input  logic link2_tx_credit,
  input  logic [31:0] link2_rx_data,
  input  logic link2_rx_valid,
  output logic link2_rx_credit,

  output logic [31:0] link3_tx_data,
  output logic link3_tx_valid,
  input  logic link3_tx_credit,
  input  logic [31:0] link3_rx_data,
  input  logic link3_rx_valid,
  output logic link3_rx_credit,

  input  logic [15:0] fpga_clk_in,
  input  logic [31:0] fpga_bnd_in,
  output logic fpga_rep_valid,
  output logic [1:0] fpga_rep_link,
  output logic [3:0] fpga_rep_domain,
  output logic fpga_rep_polarity,
  output logic [39:0] fpga_rep_time,
  output logic [31:0] fpga_rep_bnd,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic apb_irq
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic rst_base_n;
  logic rst_apb_n;

  cetu_reset_sync u_reset_base (
    .clk(clk_base),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_base_n)
  );

  cetu_reset_sync u_reset_apb (
    .clk(pclk),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_out_n(rst_apb_n)
  );

  // link pins as arrays
  logic [3:0][31:0] tx_data;
  logic [3:0] tx_valid;
  logic [3:0] tx_credit;
  logic [3:0][31:0] rx_data;
  logic [3:0] rx_valid;
  logic [3:0] rx_credit;

  assign link0_tx_data = tx_data[0];
  assign link1_tx_data = tx_data[1];
  assign link2_tx_data = tx_data[2];
  assign link3_tx_data = tx_data[3];
  assign link0_tx_valid = tx_valid[0];
  assign link1_tx_valid = tx_valid[1];
  assign link2_tx_valid = tx_valid[2];
  assign link3_tx_valid = tx_valid[3];
  assign tx_credit = {link3_tx_credit, link2_tx_credit, link1_tx_credit, link0_tx_credit};
  assign rx_data = {link3_rx_data, link2_rx_data, link1_rx_data, link0_rx_data};
  assign rx_valid = {link3_rx_valid, link2_rx_valid, link1_rx_valid, link0_rx_valid};
  assign link0_rx_credit = rx_credit[0];
  assign link1_rx_credit = rx_credit[1];
  assign link2_rx_credit = rx_credit[2];
  assign link3_rx_credit = rx_credit[3];

  // configuration from the registers
  logic capture_en;
  logic replay_en;
  logic [3:0] link_en;
  logic [3:0] link_reinit;
  logic [15:0] domain_en;
  logic [15:0][3:0] domain_links;
  logic preset_load;
  logic [39:0] preset_value;
  logic adjust_valid;
  logic [31:0] adjust_value;
  logic [3:0][7:0] link_delay;

  // status into the registers
  logic [39:0] stamp;
  logic [15:0] overflow_set;
  logic [4:0] captured_count;
  logic released;
  logic [3:0][1:0] link_state;
  logic [3:0][8:0] tx_credits;
  logic [3:0] tx_record;
  logic [3:0] dropped;
  logic [3:0] crc_err;
  logic [3:0] proto_err;
  logic [3:0] gap_err;
  logic [3:0][39:0] horizon;
  logic [3:0] horizon_valid;
  logic [3:0][23:0] init_offset;
  logic [3:0][3:0] rx_records;
  logic [3:0] flit_ignored;
  logic [15:0] unsent;

  // east: capture and order select

  logic order_valid;
  record_t order_record;
  logic [3:0] order_links;
  logic [39:0] order_floor;
  logic [3:0] framer_ready;

  // capture-to-order signals: owned by the capture and order units
  logic [15:0] edge_mask;
  logic [15:0] queue_valid;
  logic [15:0][39:0] queue_stamp;
  logic [15:0] queue_polarity;
  logic [15:0][31:0] queue_bnd;
  logic [15:0] queue_pop;

  cetu_capture #(
    .CAPTURE_DEPTH(CAPTURE_DEPTH)
  ) u_capture (
    .clk(clk_base),
    .rst_n(rst_base_n),
    .scan_en(scan_en),
    .fpga_clk_in(fpga_clk_in),
    .fpga_bnd_in(fpga_bnd_in),
    .capture_en(capture_en),
    .domain_en(domain_en),
    .domain_links(domain_links),
    .preset_load(preset_load),
    .preset_value(preset_value),
    .adjust_valid(adjust_valid),
    .adjust_value(adjust_value),
    .stamp(stamp),
    .overflow_set(overflow_set),
    .captured_count(captured_count),
    .edge_mask(edge_mask),
    .queue_valid(queue_valid),
    .queue_stamp(queue_stamp),
    .queue_polarity(queue_polarity),
    .queue_bnd(queue_bnd),
    .queue_pop(queue_pop)
  );

  cetu_order #(
    .CAPTURE_DEPTH(CAPTURE_DEPTH)
  ) u_order (
    .clk(clk_base),
    .rst_n(rst_base_n),
    .scan_en(scan_en),
    .domain_links(domain_links),
    .framer_ready(framer_ready),
    .stamp(stamp),
    .edge_mask(edge_mask),
    .queue_valid(queue_valid),
    .queue_stamp(queue_stamp),
    .queue_polarity(queue_polarity),
    .queue_bnd(queue_bnd),
    .queue_pop(queue_pop),
    .order_valid(order_valid),
    .order_record(order_record),
    .order_links(order_links),
    .order_floor(order_floor),
    .unsent(unsent)
  );

  // transport east to west, two stages

  localparam int TRANSPORT_BITS = $bits(record_t) + 4 + 40;

  logic stage1_valid;
  logic [TRANSPORT_BITS-1:0] stage1_data;
  logic stage2_valid;
  logic [TRANSPORT_BITS-1:0] stage2_data;
  record_t stage2_record;
  logic [3:0] stage1_links;
  logic [3:0] stage2_links;
  logic [39:0] stage2_floor;

  cetu_pipe #(
    .WIDTH(TRANSPORT_BITS),
    .STAGES(1)
  ) u_transport_east (
    .clk(clk_base),
    .rst_n(rst_base_n),
    .in_valid(order_valid),
    .in_data({order_record, order_links, order_floor}),
    .out_valid(stage1_valid),
    .out_data(stage1_data)
  );

  cetu_pipe #(
    .WIDTH(TRANSPORT_BITS),
    .STAGES(1)
  ) u_transport_west (
    .clk(clk_base),
    .rst_n(rst_base_n),
    .in_valid(stage1_valid),
    .in_data(stage1_data),
    .out_valid(stage2_valid),
    .out_data(stage2_data)
  );

  assign stage1_links = stage1_data[43:40];
  assign stage2_record = stage2_data[TRANSPORT_BITS-1:44];
  assign stage2_links = stage2_data[43:40];
  assign stage2_floor = stage2_data[39:0];

  // west: links

  logic [3:0] rx_init1;
  logic [3:0] rx_init2;
  logic [3:0] rx_error;
  logic [3:0] wr_valid;
  logic [3:0][31:0] wr_edge;
  logic [3:0][31:0] wr_bnd;
  logic [3:0][39:0] wr_stamp;
  logic [3:0] commit;
  logic [3:0][39:0] commit_stamp;
  logic [3:0] rollback;
  logic [3:0] queue_empty;
  logic [3:0] queue_full;
  logic [3:0] bound_valid;
  logic [3:0][39:0] bound_value;

  logic [3:0] head_valid;
  record_t [3:0] head_record;
  logic [3:0] next_valid;
  logic [3:0][39:0] next_stamp;
  logic [3:0] skid_valid;
  logic [3:0][39:0] skid_stamp;
  logic [3:0] pending;
  logic [3:0] may_pop;
  logic [3:0] pop;
  logic [3:0] effective_en;

  assign rx_error = crc_err | proto_err | gap_err;

  for (genvar link = 0; link < 4; link++) begin : g_link

    cetu_tx_framer #(
      .LINK(link)
    ) u_framer (
      .clk(clk_base),
      .rst_n(rst_base_n),
      .scan_en(scan_en),
      .stamp(stamp[23:0]),
      .link_en(effective_en[link]),
      .link_reinit(link_reinit[link]),
      .approach(stage1_valid & stage1_links[link]),
      .rec_valid(stage2_valid & stage2_links[link]),
      .rec(stage2_record),
      .floor_stamp(stage2_floor),
      .ready(framer_ready[link]),
      .rx_init1(rx_init1[link]),
      .rx_init2(rx_init2[link]),
      .rx_error(rx_error[link]),
      .tx_credit(tx_credit[link]),
      .tx_data(tx_data[link]),
      .tx_valid(tx_valid[link]),
      .link_state(link_state[link]),
      .credits(tx_credits[link]),
      .tx_record(tx_record[link]),
      .dropped(dropped[link])
    );

    cetu_rx_deframer u_deframer (
      .clk(clk_base),
      .rst_n(rst_base_n),
      .scan_en(scan_en),
      .rx_data(rx_data[link]),
      .rx_valid(rx_valid[link]),
      .link_state(link_state[link]),
      .stamp(stamp[23:0]),
      .link_delay(link_delay[link]),
      .rx_init1(rx_init1[link]),
      .rx_init2(rx_init2[link]),
      .init_offset(init_offset[link]),
      .crc_err(crc_err[link]),
      .proto_err(proto_err[link]),
      .gap_err(gap_err[link]),
      .wr_valid(wr_valid[link]),
      .wr_edge(wr_edge[link]),
      .wr_bnd(wr_bnd[link]),
      .wr_stamp(wr_stamp[link]),
      .commit(commit[link]),
      .commit_stamp(commit_stamp[link]),
      .rollback(rollback[link]),
      .queue_empty(queue_empty[link]),
      .queue_full(queue_full[link]),
      .bound_valid(bound_valid[link]),
      .bound_value(bound_value[link]),
      .rx_records(rx_records[link]),
      .flit_ignored(flit_ignored[link])
    );

    cetu_link_queue u_queue (
      .clk(clk_base),
      .rst_n(rst_base_n),
      .scan_en(scan_en),
      .link_state(link_state[link]),
      .wr_valid(wr_valid[link]),
      .wr_edge(wr_edge[link]),
      .wr_bnd(wr_bnd[link]),
      .wr_stamp(wr_stamp[link]),
      .commit(commit[link]),
      .rollback(rollback[link]),
      .queue_empty(queue_empty[link]),
      .queue_full(queue_full[link]),
      .rx_credit(rx_credit[link]),
      .head_valid(head_valid[link]),
      .head_record(head_record[link]),
      .next_valid(next_valid[link]),
      .next_stamp(next_stamp[link]),
      .skid_valid(skid_valid[link]),
      .skid_stamp(skid_stamp[link]),
      .pending(pending[link]),
      .may_pop(may_pop[link]),
      .pop(pop[link])
    );

  end

  // horizon and merge

  cetu_horizon u_horizon (
    .clk(clk_base),
    .rst_n(rst_base_n),
    .scan_en(scan_en),
    .stamp(stamp),
    .init_clear(rx_init1 | rx_init2 | ~effective_en),
    .bound_valid(bound_valid),
    .bound_value(bound_value),
    .commit(commit),
    .commit_stamp(commit_stamp),
    .horizon(horizon),
    .horizon_valid(horizon_valid)
  );

  logic [3:0] discarded;
  logic release_valid;
  logic [1:0] release_link;
  record_t release_record;

  cetu_merge u_merge (
    .clk(clk_base),
    .rst_n(rst_base_n),
    .replay_en(replay_en),
    .link_en(link_en),
    .head_valid(head_valid),
    .head_record(head_record),
    .next_valid(next_valid),
    .next_stamp(next_stamp),
    .skid_valid(skid_valid),
    .skid_stamp(skid_stamp),
    .pending(pending),
    .horizon(horizon),
    .horizon_valid(horizon_valid),
    .may_pop(may_pop),
    .pop(pop),
    .discard(discarded),
    .effective_en(effective_en),
    .release_valid(release_valid),
    .release_link(release_link),
    .release_record(release_record)
  );

  assign released = release_valid;

  // replay east: two transport stages and the output register

  localparam int REPLAY_BITS = 2 + $bits(record_t);

  logic [REPLAY_BITS-1:0] replay_data;

  cetu_pipe #(
    .WIDTH(REPLAY_BITS),
    .STAGES(3)
  ) u_replay (
    .clk(clk_base),
    .rst_n(rst_base_n),
    .in_valid(release_valid),
    .in_data({release_link, release_record}),
    .out_valid(fpga_rep_valid),
    .out_data(replay_data)
  );

  assign fpga_rep_link = replay_data[REPLAY_BITS-1 -: 2];
  assign fpga_rep_time = replay_data[76:37];
  assign fpga_rep_domain = replay_data[36:33];
  assign fpga_rep_polarity = replay_data[32];
  assign fpga_rep_bnd = replay_data[31:0];

  // north: APB bridge and registers

  // bridge-to-register signals: owned by the bridge and register units
  logic bus_request;
  logic bus_write;
  logic [9:0] bus_addr;
  logic [31:0] bus_wdata;
  logic bridge_up;
  logic ready_seen;
  logic bus_ack;
  logic [31:0] bus_rdata;
  logic bus_error;
  logic base_reset;
  logic base_ready;
  logic base_irq;

  cetu_apb_bridge u_bridge (
    .pclk(pclk),
    .presetn(rst_apb_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .bus_request(bus_request),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bridge_up(bridge_up),
    .ready_seen(ready_seen),
    .bus_ack(bus_ack),
    .bus_rdata(bus_rdata),
    .bus_error(bus_error),
    .base_reset(base_reset),
    .base_ready(base_ready),
    .base_irq(base_irq)
  );

  cetu_regs #(
    .CAPTURE_DEPTH(CAPTURE_DEPTH)
  ) u_regs (
    .clk(clk_base),
    .rst_n(rst_base_n),
    .scan_en(scan_en),
    .bus_request(bus_request),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bridge_up(bridge_up),
    .ready_seen(ready_seen),
    .bus_ack(bus_ack),
    .bus_rdata(bus_rdata),
    .bus_error(bus_error),
    .base_reset(base_reset),
    .base_ready(base_ready),
    .irq(base_irq),
    .capture_en(capture_en),
    .replay_en(replay_en),
    .link_en(link_en),
    .link_reinit(link_reinit),
    .domain_en(domain_en),
    .domain_links(domain_links),
    .preset_load(preset_load),
    .preset_value(preset_value),
    .adjust_valid(adjust_valid),
    .adjust_value(adjust_value),
    .link_delay(link_delay),
    .stamp(stamp),
    .overflow_set(overflow_set),
    .captured_count(captured_count),
    .released(released),
    .link_state(link_state),
    .tx_credits(tx_credits),
    .tx_record(tx_record),
    .dropped(dropped | discarded),
    .crc_err(crc_err),
    .proto_err(proto_err),
    .gap_err(gap_err),
    .horizon(horizon),
    .horizon_valid(horizon_valid),
    .init_offset(init_offset),
    .rx_records(rx_records),
    .flit_ignored(flit_ignored),
    .queue_valid(queue_valid),
    .unsent_set(unsent)
  );

endmodule
