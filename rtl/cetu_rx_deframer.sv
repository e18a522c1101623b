module cetu_rx_deframer
  import cetu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [31:0] rx_data,
  input  logic rx_valid,
  input  logic [1:0] link_state,
  input  logic [23:0] stamp,
  input  logic [7:0] link_delay,
  output logic rx_init1,
  output logic rx_init2,
  output logic [23:0] init_offset,
  output logic crc_err,
  output logic proto_err,
  output logic gap_err,
  output logic wr_valid,
  output logic [31:0] wr_edge,
  output logic [31:0] wr_bnd,
  output logic [39:0] wr_stamp,
  output logic commit,
  output logic [39:0] commit_stamp,
  output logic rollback,
  input  logic queue_empty,
  input  logic queue_full,
  output logic bound_valid,
  output logic [39:0] bound_value,
  output logic [3:0] rx_records,
  output logic flit_ignored
);

  typedef enum logic [2:0] {
    EXPECT_START,
    EXPECT_EDGE,
    EXPECT_BND,
    EXPECT_TAIL,
    EXPECT_BOUND_TAIL
  } parse_t;

  // input register
  logic [31:0] flit;
  logic flit_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    flit <= rx_data;
  end

  // parser state
  parse_t parse;
  logic live;
  logic error_hold;
  logic [3:0] remaining;
  logic [3:0] frame_count;
  logic [27:0] start_field;
  logic [31:0] edge_word;
  logic [11:0] bound_low;
  logic [39:0] last_stamp;
  logic [15:0] crc;

  logic enabled;
  logic running;

  assign enabled = link_state != LINK_DISABLED;

  // a valid flit in the input register of a DISABLED link is ignored, and LINK_STATUS.rx_lost records it
  assign flit_ignored = flit_valid && !enabled;
  assign running = (link_state == LINK_RUN) && !error_hold;

  // flit decode at a frame start
  logic [3:0] flit_type;
  logic header_reserved_ok;
  logic count_ok;
  logic init_reserved_ok;

  assign flit_type = flit[31:28];
  assign header_reserved_ok = flit[23:13] == 11'd0;
  assign count_ok = (flit[27:24] != 4'd0) && (flit[27:24] <= 4'd8);
  assign init_reserved_ok = flit[27:24] == 4'd0;

  // crc check of a tail
  logic [15:0] crc_next;
  logic [15:0] tail_crc;
  logic tail_match;

  assign crc_next = crc16_step32(crc, flit);
  assign tail_crc = crc16_step16(crc, flit[31:16]);
  assign tail_match = tail_crc == flit[15:0];

  // record stamp and gap
  logic [39:0] record_stamp;
  logic [39:0] record_distance;
  logic gap;

  assign record_stamp = {start_field[12:0], edge_word[26:0]};
  assign record_distance = record_stamp - last_stamp;
  assign gap = !queue_empty && (record_distance[39:27] != 13'd0);

  // flit decisions
  parse_t parse_next;
  logic start_live;
  logic crc_fail;
  logic proto_fail;
  logic gap_fail;
  logic record_write;
  logic frame_good;
  logic bound_good;
  logic init1_seen;
  logic init2_seen;
  logic frame_drop;
  logic report;

  always_comb begin
    parse_next = parse;
    crc_fail = 1'b0;
    proto_fail = 1'b0;
    gap_fail = 1'b0;
    record_write = 1'b0;
    frame_good = 1'b0;
    bound_good = 1'b0;
    init1_seen = 1'b0;
    init2_seen = 1'b0;

    if (!enabled) begin
      parse_next = EXPECT_START;
    end else if (flit_valid) begin
      case (parse)
        EXPECT_START: begin
          if (flit_type == FLIT_RECORD) begin
            if (!header_reserved_ok) begin
              crc_fail = 1'b1;
            end else if (!count_ok) begin
              proto_fail = 1'b1;
            end else begin
              parse_next = EXPECT_EDGE;
            end
          end else if (flit_type == FLIT_BOUND) begin
            parse_next = EXPECT_BOUND_TAIL;
          end else if (flit_type == FLIT_INIT1 || flit_type == FLIT_INIT2) begin
            if (!init_reserved_ok) begin
              crc_fail = 1'b1;
            end else if (flit_type == FLIT_INIT1) begin
              init1_seen = 1'b1;
            end else begin
              init2_seen = 1'b1;
            end
          end else begin
            proto_fail = 1'b1;
          end
        end
        EXPECT_EDGE: begin
          parse_next = EXPECT_BND;
        end
        EXPECT_BND: begin
          gap_fail = gap;
          proto_fail = queue_full;
          if (live && running && (gap || queue_full)) begin
            parse_next = EXPECT_START;
          end else if (remaining == 4'd1) begin
            record_write = live && running;
            parse_next = EXPECT_TAIL;
          end else begin
            record_write = live && running;
            parse_next = EXPECT_EDGE;
          end
        end
        EXPECT_TAIL: begin
          parse_next = EXPECT_START;
          if (tail_match && flit[31:16] == 16'd0) begin
            frame_good = 1'b1;
          end else begin
            crc_fail = 1'b1;
          end
        end
        EXPECT_BOUND_TAIL: begin
          parse_next = EXPECT_START;
          if (tail_match && flit[19:16] == 4'd0) begin
            bound_good = 1'b1;
          end else begin
            crc_fail = 1'b1;
          end
        end
        default: begin
          parse_next = EXPECT_START;
        end
      endcase
    end else if (link_state != LINK_RUN) begin
      // a peer that leaves RUN abandons its frame and sends its first code after an
      // idle cycle, so outside RUN an idle cycle ends the frame being followed and the
      // codes behind it are not taken as its flits
      parse_next = EXPECT_START;
    end
  end

  // a frame counts only when its header was taken in RUN and the link is still there
  assign start_live = running && (parse == EXPECT_START);
  assign report = (parse == EXPECT_START) ? running : (live && running);
  assign frame_drop = live && (parse != EXPECT_START) && (!running || (report && (crc_fail || proto_fail || gap_fail)));

  // parser registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse <= EXPECT_START;
      live <= 1'b0;
      error_hold <= 1'b0;
      remaining <= 4'd0;
      frame_count <= 4'd0;
      crc <= 16'hFFFF;
    end else begin
      parse <= parse_next;

      if (link_state != LINK_RUN) begin
        error_hold <= 1'b0;
      end else if (report && (crc_fail || proto_fail || gap_fail)) begin
        error_hold <= 1'b1;
      end

      if (parse_next == EXPECT_START) begin
        live <= 1'b0;
      end else if (parse == EXPECT_START) begin
        live <= start_live;
      end else if (!running) begin
        live <= 1'b0;
      end

      if (parse_next == EXPECT_START) begin
        crc <= 16'hFFFF;
      end else if (flit_valid) begin
        crc <= crc_next;
      end

      if (flit_valid && parse == EXPECT_START) begin
        remaining <= flit[27:24];
        frame_count <= flit[27:24];
      end else if (flit_valid && parse == EXPECT_BND) begin
        remaining <= remaining - 4'd1;
      end
    end
  end

  // field clocks
  // each gate opens on the flit kind that its registers take, a superset of
  // their load conditions, which keeps the crc and gap decisions off the
  // enables
  logic start_clk;
  logic edge_clk;
  logic bnd_clk;
  logic tail_clk;

  cetu_clock_gate u_gate_start (
    .clk(clk),
    .enable((flit_valid && parse == EXPECT_START) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(start_clk)
  );

  cetu_clock_gate u_gate_edge (
    .clk(clk),
    .enable(flit_valid && parse == EXPECT_EDGE),
    .test_enable(scan_en),
    .gated_clk(edge_clk)
  );

  cetu_clock_gate u_gate_bnd (
    .clk(clk),
    .enable(flit_valid && parse == EXPECT_BND),
    .test_enable(scan_en),
    .gated_clk(bnd_clk)
  );

  cetu_clock_gate u_gate_tail (
    .clk(clk),
    .enable((flit_valid && (parse == EXPECT_TAIL || parse == EXPECT_BOUND_TAIL)) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  // frame fields
  always_ff @(posedge start_clk) begin
    start_field <= flit[27:0];
  end

  always_ff @(posedge edge_clk) begin
    edge_word <= flit;
  end

  // write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= record_write;
    end
  end

  always_ff @(posedge bnd_clk) begin
    if (record_write) begin
      wr_bnd <= flit;
    end
  end

  // the edge word and the frame's stamp_hi hold still until the next edge flit
  // or header, which come at least one cycle after the write, so they act as
  // the rest of the write register
  assign wr_edge = edge_word;
  assign wr_stamp = record_stamp;

  // commit, rollback and bound
  // the last stamp moves on a record write or a frame drop, both of which need a
  // boundary word or a tail at the pins, or a frame cut by the link leaving RUN
  logic last_clk;

  cetu_clock_gate u_gate_last (
    .clk(clk),
    .enable((flit_valid && (parse == EXPECT_BND || parse == EXPECT_TAIL || parse == EXPECT_BOUND_TAIL)) || (parse != EXPECT_START && !running) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(last_clk)
  );

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_stamp <= 40'd0;
    end else if (record_write) begin
      last_stamp <= record_stamp;
    end else if (frame_drop) begin
      last_stamp <= commit_stamp;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= 1'b0;
      rollback <= 1'b0;
      rx_records <= 4'd0;
      bound_valid <= 1'b0;
    end else begin
      commit <= frame_good && live && running;
      rollback <= frame_drop;
      bound_valid <= bound_good && live && running;

      if (frame_good && live && running) begin
        rx_records <= frame_count;
      end else begin
        rx_records <= 4'd0;
      end
    end
  end

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_stamp <= 40'd0;
      bound_low <= 12'd0;
    end else begin
      if (frame_good && live && running) begin
        commit_stamp <= last_stamp;
      end
      if (bound_good && live && running) begin
        bound_low <= flit[31:20];
      end
    end
  end

  assign bound_value = {start_field, bound_low};

  // errors, reported in RUN only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_err <= 1'b0;
      proto_err <= 1'b0;
      gap_err <= 1'b0;
    end else begin
      crc_err <= report && crc_fail;
      proto_err <= report && proto_fail;
      gap_err <= report && gap_fail;
    end
  end

  // initialization codes and the peer's stamp offset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_init1 <= 1'b0;
      rx_init2 <= 1'b0;
    end else begin
      rx_init1 <= init1_seen;
      rx_init2 <= init2_seen;
    end
  end

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_offset <= 24'd0;
    end else if (init1_seen || init2_seen) begin
      init_offset <= flit[23:0] + {16'd0, link_delay} - stamp;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) !(commit && rollback));
  assert property (@(posedge clk) disable iff (!rst_n) commit |-> (rx_records != 4'd0) && (rx_records <= 4'd8));
  assert property (@(posedge clk) disable iff (!rst_n) wr_valid |-> !rollback);

endmodule
