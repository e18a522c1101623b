module cetu_regs #(
  parameter int CAPTURE_DEPTH = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic bus_request,
  input  logic bus_write,
  input  logic [9:0] bus_addr,
  input  logic [31:0] bus_wdata,
  input  logic bridge_up,
  input  logic ready_seen,
  output logic bus_ack,
  output logic [31:0] bus_rdata,
  output logic bus_error,
  output logic base_reset,
  output logic base_ready,
  output logic irq,

  output logic capture_en,
  output logic replay_en,
  output logic [3:0] link_en,
  output logic [3:0] link_reinit,
  output logic [15:0] domain_en,
  output logic [15:0][3:0] domain_links,
  output logic preset_load,
  output logic [39:0] preset_value,
  output logic adjust_valid,
  output logic [31:0] adjust_value,
  output logic [3:0][7:0] link_delay,

  input  logic [39:0] stamp,
  input  logic [15:0] overflow_set,
  input  logic [4:0] captured_count,
  input  logic released,
  input  logic [3:0][1:0] link_state,
  input  logic [3:0][8:0] tx_credits,
  input  logic [3:0] tx_record,
  input  logic [3:0] dropped,
  input  logic [3:0] crc_err,
  input  logic [3:0] proto_err,
  input  logic [3:0] gap_err,
  input  logic [3:0][39:0] horizon,
  input  logic [3:0] horizon_valid,
  input  logic [3:0][23:0] init_offset,
  input  logic [3:0][3:0] rx_records,
  input  logic [3:0] flit_ignored,
  input  logic [15:0] queue_valid,
  input  logic [15:0] unsent_set
);

  // ID[7:6], the base revision: 0 up to release 1.2.1, 1 in release 1.3, 2 in release 1.4, 3 from release 1.5
  localparam logic [1:0] ID_REVISION = 2'd3;

  // ID[5:4], the metal revision, each bit from a pair of constant cells
  logic [1:0] metal_revision;

  cetu_revision_bit #(
    .LEVEL(cetu_pkg::METAL_REVISION[0])
  ) u_metal_revision_0 (
    .value(metal_revision[0])
  );

  cetu_revision_bit #(
    .LEVEL(cetu_pkg::METAL_REVISION[1])
  ) u_metal_revision_1 (
    .value(metal_revision[1])
  );

  // request and bridge state from pclk
  logic request_sync;
  logic bridge_up_sync;
  logic ready_seen_sync;

  cetu_sync u_sync_request (
    .clk(clk),
    .rst_n(rst_n),
    .d(bus_request),
    .q(request_sync)
  );

  cetu_sync u_sync_bridge_up (
    .clk(clk),
    .rst_n(rst_n),
    .d(bridge_up),
    .q(bridge_up_sync)
  );

  cetu_sync u_sync_ready_seen (
    .clk(clk),
    .rst_n(rst_n),
    .d(ready_seen),
    .q(ready_seen_sync)
  );

  // handshake
  logic access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_reset <= 1'b1;
    end else begin
      base_reset <= 1'b0;
    end
  end

  // after either reset the base side is ready only once the bridge has seen
  // it not ready and holds no request, so a request raised across the reset
  // is cut by the bridge and never performed here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_ready <= 1'b0;
      bus_ack <= 1'b0;
    end else if (!bridge_up_sync) begin
      base_ready <= 1'b0;
      bus_ack <= 1'b0;
    end else if (!base_ready) begin
      base_ready <= !request_sync && !ready_seen_sync;
    end else if (request_sync && !bus_ack) begin
      bus_ack <= 1'b1;
    end else if (!request_sync && bus_ack) begin
      bus_ack <= 1'b0;
    end
  end

  assign access = bridge_up_sync && base_ready && request_sync && !bus_ack;

  // address decode
  logic global_space;
  logic link_space;
  logic [1:0] link_index;
  logic [3:0] link_select;
  logic write_strobe;
  logic write_ctrl;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_preset_low;
  logic write_preset_high;
  logic write_stamp_cmd;
  logic write_stamp_adjust;
  logic write_domain_en;
  logic write_overflow;
  logic write_links_low;
  logic write_links_high;
  logic [3:0] write_link_status;
  logic [3:0] write_link_delay;
  logic read_stamp_low;

  assign global_space = bus_addr[9:4] == 6'd0;
  assign link_space = bus_addr[9:5] == 5'd2;
  assign link_index = bus_addr[4:3];
  assign write_strobe = access && bus_write;

  assign write_ctrl = write_strobe && global_space && bus_addr[3:0] == 4'h1;
  assign write_irq_status = write_strobe && global_space && bus_addr[3:0] == 4'h2;
  assign write_irq_enable = write_strobe && global_space && bus_addr[3:0] == 4'h3;
  assign write_preset_low = write_strobe && global_space && bus_addr[3:0] == 4'h6;
  assign write_preset_high = write_strobe && global_space && bus_addr[3:0] == 4'h7;
  assign write_stamp_cmd = write_strobe && global_space && bus_addr[3:0] == 4'h8;
  assign write_stamp_adjust = write_strobe && global_space && bus_addr[3:0] == 4'h9;
  assign write_domain_en = write_strobe && global_space && bus_addr[3:0] == 4'hA;
  assign write_overflow = write_strobe && global_space && bus_addr[3:0] == 4'hB;
  assign write_links_low = write_strobe && global_space && bus_addr[3:0] == 4'hC;
  assign write_links_high = write_strobe && global_space && bus_addr[3:0] == 4'hD;
  assign read_stamp_low = access && !bus_write && global_space && bus_addr[3:0] == 4'h4;

  for (genvar n = 0; n < 4; n++) begin : g_link_select
    assign link_select[n] = link_space && link_index == n;
    assign write_link_status[n] = write_strobe && link_select[n] && bus_addr[2:0] == 3'd0;
    assign write_link_delay[n] = write_strobe && link_select[n] && bus_addr[2:0] == 3'd5;
  end

  // commands take effect at the edge that performs the write
  assign preset_load = write_stamp_cmd && bus_wdata[0];
  assign adjust_valid = write_stamp_adjust;
  assign adjust_value = bus_wdata;
  assign link_reinit = write_ctrl ? bus_wdata[11:8] : 4'd0;

  // configuration banks on gated clocks
  // each gate also opens while rst_n is low, because a simulator that starts
  // with the reset already low sees no reset edge and would leave these flops unset
  logic in_reset;

  assign in_reset = !rst_n;

  logic ctrl_clk;
  logic irq_enable_clk;
  logic preset_low_clk;
  logic preset_high_clk;
  logic domain_en_clk;
  logic links_low_clk;
  logic links_high_clk;
  logic [3:0] link_delay_clk;
  logic [12:0] irq_enable;
  logic [31:0] preset_low;
  logic [7:0] preset_high;
  logic [31:0] links_low;
  logic [31:0] links_high;

  cetu_clock_gate u_gate_ctrl (
    .clk(clk),
    .enable(write_ctrl || in_reset),
    .test_enable(scan_en),
    .gated_clk(ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_en <= 1'b0;
      replay_en <= 1'b0;
      link_en <= 4'd0;
    end else begin
      capture_en <= bus_wdata[0];
      replay_en <= bus_wdata[1];
      link_en <= bus_wdata[7:4];
    end
  end

  cetu_clock_gate u_gate_irq_enable (
    .clk(clk),
    .enable(write_irq_enable || in_reset),
    .test_enable(scan_en),
    .gated_clk(irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 13'd0;
    end else begin
      irq_enable <= bus_wdata[12:0];
    end
  end

  cetu_clock_gate u_gate_preset_low (
    .clk(clk),
    .enable(write_preset_low || in_reset),
    .test_enable(scan_en),
    .gated_clk(preset_low_clk)
  );

  always_ff @(posedge preset_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      preset_low <= 32'd0;
    end else begin
      preset_low <= bus_wdata;
    end
  end

  cetu_clock_gate u_gate_preset_high (
    .clk(clk),
    .enable(write_preset_high || in_reset),
    .test_enable(scan_en),
    .gated_clk(preset_high_clk)
  );

  always_ff @(posedge preset_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      preset_high <= 8'd0;
    end else begin
      preset_high <= bus_wdata[7:0];
    end
  end

  cetu_clock_gate u_gate_domain_en (
    .clk(clk),
    .enable(write_domain_en || in_reset),
    .test_enable(scan_en),
    .gated_clk(domain_en_clk)
  );

  always_ff @(posedge domain_en_clk or negedge rst_n) begin
    if (!rst_n) begin
      domain_en <= 16'hFFFF;
    end else begin
      domain_en <= bus_wdata[15:0];
    end
  end

  cetu_clock_gate u_gate_links_low (
    .clk(clk),
    .enable(write_links_low || in_reset),
    .test_enable(scan_en),
    .gated_clk(links_low_clk)
  );

  always_ff @(posedge links_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      links_low <= 32'hFFFF_FFFF;
    end else begin
      links_low <= bus_wdata;
    end
  end

  cetu_clock_gate u_gate_links_high (
    .clk(clk),
    .enable(write_links_high || in_reset),
    .test_enable(scan_en),
    .gated_clk(links_high_clk)
  );

  always_ff @(posedge links_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      links_high <= 32'hFFFF_FFFF;
    end else begin
      links_high <= bus_wdata;
    end
  end

  assign preset_value = {preset_high, preset_low};
  assign domain_links = {links_high, links_low};

  for (genvar n = 0; n < 4; n++) begin : g_link_delay

    logic [7:0] delay_value;

    cetu_clock_gate u_gate_link_delay (
      .clk(clk),
      .enable(write_link_delay[n] || in_reset),
      .test_enable(scan_en),
      .gated_clk(link_delay_clk[n])
    );

    always_ff @(posedge link_delay_clk[n] or negedge rst_n) begin
      if (!rst_n) begin
        delay_value <= 8'd1;
      end else begin
        delay_value <= bus_wdata[7:0];
      end
    end

    assign link_delay[n] = delay_value;

  end

  // sticky status, a hardware set wins over a clear
  logic [12:0] irq_status;
  logic [12:0] irq_set;
  logic [12:0] irq_clear;
  logic [15:0] overflow;
  logic [15:0] overflow_clear;
  logic [3:0] dropped_status;
  logic [3:0] dropped_clear;
  logic [3:0] rx_lost;
  logic [3:0] rx_lost_clear;
  logic [15:0] unsent;
  logic [15:0] unsent_clear;

  assign irq_set = {|overflow_set, gap_err, proto_err, crc_err};
  assign irq_clear = write_irq_status ? bus_wdata[12:0] : 13'd0;
  assign overflow_clear = write_overflow ? bus_wdata[15:0] : 16'd0;
  assign unsent_clear = write_overflow ? bus_wdata[31:16] : 16'd0;

  for (genvar n = 0; n < 4; n++) begin : g_dropped_clear
    assign dropped_clear[n] = write_link_status[n] && bus_wdata[4];
    assign rx_lost_clear[n] = write_link_status[n] && bus_wdata[6];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 13'd0;
      overflow <= 16'd0;
      dropped_status <= 4'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      overflow <= (overflow & ~overflow_clear) | overflow_set;
      dropped_status <= (dropped_status & ~dropped_clear) | dropped;
      irq <= |(irq_status & irq_enable);
    end
  end

  // flits lost on a DISABLED link, release 1.3: on flops of their own, as the metal-only change places them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_lost <= 4'd0;
    end else begin
      rx_lost <= (rx_lost & ~rx_lost_clear) | flit_ignored;
    end
  end

  // records issued to no link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unsent <= 16'd0;
    end else begin
      unsent <= (unsent & ~unsent_clear) | unsent_set;
    end
  end

  // counters
  logic [31:0] released_total;
  logic [31:0] captured_total;
  logic [3:0][31:0] tx_total;
  logic [3:0][31:0] rx_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released_total <= 32'd0;
    end else begin
      released_total <= released_total + {31'd0, released};
    end
  end

  // counters that move in few cycles, each behind a gate open on its count
  logic captured_clk;

  cetu_clock_gate u_gate_captured (
    .clk(clk),
    .enable(captured_count != 5'd0 || in_reset),
    .test_enable(scan_en),
    .gated_clk(captured_clk)
  );

  always_ff @(posedge captured_clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_total <= 32'd0;
    end else begin
      captured_total <= captured_total + {27'd0, captured_count};
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_link_count
    logic tx_clk;
    logic rx_clk;
    logic [31:0] tx_count;
    logic [31:0] rx_count;

    cetu_clock_gate u_gate_tx (
      .clk(clk),
      .enable(tx_record[n] || in_reset),
      .test_enable(scan_en),
      .gated_clk(tx_clk)
    );

    cetu_clock_gate u_gate_rx (
      .clk(clk),
      .enable(rx_records[n] != 4'd0 || in_reset),
      .test_enable(scan_en),
      .gated_clk(rx_clk)
    );

    always_ff @(posedge tx_clk or negedge rst_n) begin
      if (!rst_n) begin
        tx_count <= 32'd0;
      end else begin
        tx_count <= tx_count + {31'd0, tx_record[n]};
      end
    end

    always_ff @(posedge rx_clk or negedge rst_n) begin
      if (!rst_n) begin
        rx_count <= 32'd0;
      end else begin
        rx_count <= rx_count + {28'd0, rx_records[n]};
      end
    end

    assign tx_total[n] = tx_count;
    assign rx_total[n] = rx_count;
  end

  // stamp high byte, latched by a read of STAMP_LO
  logic [7:0] stamp_high_latch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_high_latch <= 8'd0;
    end else if (read_stamp_low) begin
      stamp_high_latch <= stamp[39:32];
    end
  end

  // read mux
  logic [31:0] read_value;
  logic mapped;
  logic [31:0] link_value;
  logic link_waiting;

  assign link_waiting = link_en[link_index] && link_state[link_index] == 2'd0;

  always_comb begin
    case (bus_addr[2:0])
      3'd0: link_value = {23'd0, horizon_valid[link_index], 1'd0, rx_lost[link_index], link_waiting, dropped_status[link_index], 2'd0, link_state[link_index]};
      3'd1: link_value = {23'd0, tx_credits[link_index]};
      3'd2: link_value = horizon[link_index][31:0];
      3'd3: link_value = {24'd0, horizon[link_index][39:32]};
      3'd4: link_value = {{8{init_offset[link_index][23]}}, init_offset[link_index]};
      3'd5: link_value = {24'd0, link_delay[link_index]};
      3'd6: link_value = tx_total[link_index];
      default: link_value = rx_total[link_index];
    endcase
  end

  always_comb begin
    read_value = 32'd0;
    mapped = 1'b1;
    if (global_space) begin
      case (bus_addr[3:0])
        4'h0: read_value = {24'hCE70_01, ID_REVISION, metal_revision, 4'(CAPTURE_DEPTH)};
        4'h1: read_value = {24'd0, link_en, 2'd0, replay_en, capture_en};
        4'h2: read_value = {19'd0, irq_status};
        4'h3: read_value = {19'd0, irq_enable};
        4'h4: read_value = stamp[31:0];
        4'h5: read_value = {24'd0, stamp_high_latch};
        4'h6: read_value = preset_low;
        4'h7: read_value = {24'd0, preset_high};
        4'h8: read_value = 32'd0;
        4'h9: read_value = 32'd0;
        4'hA: read_value = {queue_valid, domain_en};
        4'hB: read_value = {unsent, overflow};
        4'hC: read_value = links_low;
        4'hD: read_value = links_high;
        4'hE: read_value = released_total;
        default: read_value = captured_total;
      endcase
    end else if (link_space) begin
      read_value = link_value;
    end else begin
      mapped = 1'b0;
    end
  end

  // response, held for the bridge while the acknowledge is high
  always_ff @(posedge clk) begin
    if (access) begin
      bus_rdata <= bus_write ? 32'd0 : read_value;
      bus_error <= !mapped;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) bus_ack |-> base_ready);

endmodule
