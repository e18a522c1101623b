module cetu_tx_framer
  import cetu_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [23:0] stamp,
  input  logic link_en,
  input  logic link_reinit,
  input  logic approach,
  input  logic rec_valid,
  input  record_t rec,
  input  logic [39:0] floor_stamp,
  output logic ready,
  input  logic rx_init1,
  input  logic rx_init2,
  input  logic rx_error,
  input  logic tx_credit,
  output logic [31:0] tx_data,
  output logic tx_valid,
  output logic [1:0] link_state,
  output logic [8:0] credits,
  output logic tx_record,
  output logic dropped
);

  // the buffer entry written at edge 5 is the framer record register, so only the
  // order register, the two transport stages and the ready delay are in flight
  localparam int BUFFER_DEPTH = 12;
  localparam int IN_FLIGHT = 4;

  localparam logic [2:0] FRAME_IDLE = 3'd0;
  localparam logic [2:0] FRAME_EDGE = 3'd1;
  localparam logic [2:0] FRAME_BND = 3'd2;
  localparam logic [2:0] FRAME_TAIL = 3'd3;
  localparam logic [2:0] FRAME_BOUND_TAIL = 3'd4;

  // link state
  logic [1:0] state;
  logic [1:0] state_next;
  logic [1:0] init_timer;
  logic init1_sent;
  logic init2_sent;
  logic code_seen;
  logic final_due;
  logic in_init;
  logic init_send;
  logic active;
  logic run;

  always_comb begin
    state_next = state;
    if (!link_en) begin
      state_next = LINK_DISABLED;
    end else if (link_reinit) begin
      state_next = LINK_INIT1;
    end else begin
      case (state)
        LINK_DISABLED: state_next = LINK_INIT1;
        LINK_INIT1: if ((rx_init1 || rx_init2 || code_seen) && (init1_sent || init_send)) state_next = LINK_INIT2;
        LINK_INIT2: if (final_due && init_send) state_next = LINK_RUN;
        default: begin
          if (rx_error) begin
            state_next = LINK_INIT1;
          end else if (rx_init1) begin
            state_next = LINK_INIT2;
          end
        end
      endcase
    end
  end

  assign in_init = state == LINK_INIT1 || state == LINK_INIT2;
  // a qualifying INIT2 is answered at once with a final INIT2, so the peer
  // that sent it also sees an INIT2 after its own and can enter RUN
  assign init_send = in_init && link_en && !link_reinit && (init_timer == 2'd0 || final_due);
  assign active = state == LINK_RUN;
  assign run = active && state_next == LINK_RUN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= LINK_DISABLED;
      init_timer <= '0;
      init1_sent <= 1'b0;
      init2_sent <= 1'b0;
      code_seen <= 1'b0;
      final_due <= 1'b0;
    end else begin
      state <= state_next;
      if (state_next != state || link_reinit) begin
        init_timer <= '0;
      end else begin
        init_timer <= init_timer + 2'd1;
      end
      // a code that arrives in the cycle a re-init or error enters INIT1 is kept too
      if (state_next != LINK_INIT1) begin
        init1_sent <= 1'b0;
        code_seen <= 1'b0;
      end else begin
        if (init_send) begin
          init1_sent <= 1'b1;
        end
        if (rx_init1 || rx_init2) begin
          code_seen <= 1'b1;
        end
      end
      if (state_next != LINK_INIT2 || state != LINK_INIT2) begin
        init2_sent <= 1'b0;
        final_due <= 1'b0;
      end else begin
        if (init_send) begin
          init2_sent <= 1'b1;
        end
        if (rx_init2 && init2_sent) begin
          final_due <= 1'b1;
        end
      end
    end
  end

  assign link_state = state;

  // record buffer
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] buffer_count;
  logic [BUFFER_DEPTH-1:0][$bits(record_t)-1:0] buffer;
  logic [BUFFER_DEPTH-1:0] head_break;
  logic [BUFFER_DEPTH-1:0] head_break_next;
  logic [BUFFER_DEPTH-1:0] head_clean;
  logic [BUFFER_DEPTH-1:0] head_clean_next;
  logic [3:0] write_slot;
  logic [39:0] last_written;
  logic written_in_run;
  logic [39:0] write_distance;
  logic [2:0] frame_state;
  logic buffer_write;
  logic buffer_pop;
  logic recent_write;
  logic head_moved;
  record_t head;

  assign buffer_write = rec_valid && run;

  always_comb begin
    head = buffer[0];
    for (int e = 1; e < BUFFER_DEPTH; e++) begin
      if (read_pointer == 4'(e)) begin
        head = buffer[e];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
      recent_write <= 1'b0;
      head_moved <= 1'b1;
      written_in_run <= 1'b0;
    end else begin
      recent_write <= buffer_write;
      head_moved <= buffer_write || buffer_pop || !run;
      // the buffer is flushed whenever the link leaves RUN, so the record written
      // before in the same stay is the record sent before
      written_in_run <= run && (written_in_run || buffer_write);
      if (!run) begin
        write_pointer <= '0;
        read_pointer <= '0;
        buffer_count <= '0;
      end else begin
        if (buffer_write) begin
          write_pointer <= (write_pointer == 4'(BUFFER_DEPTH - 1)) ? '0 : write_pointer + 4'd1;
        end
        if (buffer_pop) begin
          read_pointer <= (read_pointer == 4'(BUFFER_DEPTH - 1)) ? '0 : read_pointer + 4'd1;
        end
        buffer_count <= buffer_count + 4'(buffer_write) - 4'(buffer_pop);
      end
    end
  end

  // change flags and the last stamp written move only with a write or a pop
  logic flags_clk;

  cetu_clock_gate u_gate_flags (
    .clk(clk),
    .enable(buffer_write || buffer_pop || !rst_n),
    .test_enable(scan_en),
    .gated_clk(flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_written <= '0;
      head_break <= '0;
      head_clean <= '0;
    end else begin
      head_break <= head_break_next;
      head_clean <= head_clean_next;
      if (buffer_write) begin
        last_written <= rec.stamp;
      end
    end
  end

  // stamp_hi change and clean-start flags, kept in head order. A record 2^27 or
  // more after the record before it in this stay needs a clean start, a frame
  // begun with all 256 credits and so with the peer's queue empty, because the
  // peer rebuilds stamp[39:27] from the record before it in its queue. The first
  // record of a stay needs none, since the peer grants nothing while it holds
  // records of an earlier stay
  assign write_slot = buffer_count - 4'(buffer_pop);
  assign write_distance = rec.stamp - last_written;

  always_comb begin
    head_break_next = buffer_pop ? head_break >> 1 : head_break;
    head_clean_next = buffer_pop ? head_clean >> 1 : head_clean;
    if (buffer_write) begin
      head_break_next[write_slot] = rec.stamp[39:27] != last_written[39:27];
      head_clean_next[write_slot] = written_in_run && write_distance[39:27] != 13'd0;
    end
  end

  // one clock gate per entry
  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_entry
    logic entry_clk;
    record_t entry_q;

    cetu_clock_gate u_gate (
      .clk(clk),
      .enable(buffer_write && write_pointer == 4'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= rec;
    end

    assign buffer[e] = entry_q;
  end

  // records are lost when they arrive outside RUN, when buffered records are
  // flushed, and when a record frame is cut before its tail is sent, whose
  // records have left the buffer with their boundary words
  assign dropped = (rec_valid && !run) || (active && !run && (buffer_count != '0 || frame_state == FRAME_TAIL));

  // frame record count
  logic [7:1] continues;
  logic [3:0] run_length;
  logic [3:0] credit_limit;
  logic [3:0] frame_count;

  always_comb begin
    for (int k = 1; k < 8; k++) begin
      continues[k] = 4'(k) < buffer_count && !head_break[k] && !head_clean[k];
    end
  end

  always_comb begin
    run_length = 4'd8;
    for (int k = 7; k >= 1; k--) begin
      if (!continues[k]) begin
        run_length = 4'(k);
      end
    end
  end

  assign credit_limit = (credits >= 9'd8) ? 4'd8 : credits[3:0];
  assign frame_count = (run_length < credit_limit) ? run_length : credit_limit;

  // lower bound of this link
  // floor, head and fill are sampled together and the bound is formed a cycle later. an older
  // snapshot is still a valid bound, because records issued after it are never below its floor.
  logic [39:0] snapshot_floor;
  logic [39:0] snapshot_head;
  logic snapshot_filled;
  logic [39:0] bound;
  logic [39:0] bound_sent;
  logic bound_sent_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_floor <= '0;
      snapshot_filled <= 1'b0;
    end else begin
      snapshot_floor <= floor_stamp;
      snapshot_filled <= buffer_count != '0;
    end
  end

  // the head stamp only changes in the cycle after a write, a pop or a pointer reset
  logic snapshot_clk;

  cetu_clock_gate u_gate_snapshot (
    .clk(clk),
    .enable(head_moved || !rst_n),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_head <= '0;
    end else begin
      snapshot_head <= head.stamp;
    end
  end

  assign bound = (snapshot_filled && stamp_before(snapshot_head, snapshot_floor)) ? snapshot_head : snapshot_floor;

  // frame start
  logic [3:0] frame_left;
  logic [15:0] crc;
  logic [15:0] crc_running;
  logic first_flit;
  logic record_start;
  logic bound_start;

  assign record_start = active && frame_state == FRAME_IDLE && buffer_count != '0 && credits != '0
    && (!head_clean[0] || credits == 9'd256);
  assign bound_start = active && frame_state == FRAME_IDLE && !record_start
    && (!bound_sent_valid || bound != bound_sent)
    && !approach && !rec_valid && !recent_write;
  assign buffer_pop = active && frame_state == FRAME_BND;

  // next flit
  logic [31:0] frame_flit;
  logic frame_valid;
  logic [31:0] bound_tail;

  // the crc is taken over the flit in the output register, which keeps the buffer read off its path
  assign crc_running = crc16_step32(first_flit ? 16'hFFFF : crc, tx_data);
  assign bound_tail = {bound_sent[11:0], 4'h0, crc16_step16(crc_running, {bound_sent[11:0], 4'h0})};

  always_comb begin
    frame_flit = '0;
    frame_valid = 1'b0;
    if (record_start) begin
      frame_flit = {FLIT_RECORD, frame_count, 11'b0, head.stamp[39:27]};
      frame_valid = 1'b1;
    end else if (bound_start) begin
      frame_flit = {FLIT_BOUND, bound[39:12]};
      frame_valid = 1'b1;
    end else if (active) begin
      case (frame_state)
        FRAME_EDGE: begin
          frame_flit = {head.polarity, head.domain, head.stamp[26:0]};
          frame_valid = 1'b1;
        end
        FRAME_BND: begin
          frame_flit = head.bnd;
          frame_valid = 1'b1;
        end
        FRAME_TAIL: begin
          frame_flit = {16'h0000, crc16_step16(crc_running, 16'h0000)};
          frame_valid = 1'b1;
        end
        FRAME_BOUND_TAIL: begin
          frame_flit = bound_tail;
          frame_valid = 1'b1;
        end
        default: begin
          frame_flit = '0;
          frame_valid = 1'b0;
        end
      endcase
    end
  end

  // init flits carry the counter value of the cycle in which they are at tx_data.
  // the stamp is taken two cycles ahead, so a preset or adjust in those cycles is not seen.
  logic [23:0] init_stamp;
  logic [31:0] init_flit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_stamp <= '0;
    end else begin
      init_stamp <= stamp + 24'd2;
    end
  end

  assign init_flit = {(state == LINK_INIT1) ? FLIT_INIT1 : FLIT_INIT2, 4'h0, init_stamp};

  // the last bound sent only changes when a frame starts from idle
  logic bound_clk;

  cetu_clock_gate u_gate_bound (
    .clk(clk),
    .enable(frame_state == FRAME_IDLE || !rst_n),
    .test_enable(scan_en),
    .gated_clk(bound_clk)
  );

  always_ff @(posedge bound_clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_sent <= '0;
    end else if (run && bound_start) begin
      bound_sent <= bound;
    end
  end

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= FRAME_IDLE;
      frame_left <= '0;
      bound_sent_valid <= 1'b0;
    end else if (!run) begin
      frame_state <= FRAME_IDLE;
      frame_left <= '0;
      bound_sent_valid <= 1'b0;
    end else begin
      case (frame_state)
        FRAME_IDLE: begin
          if (record_start) begin
            frame_state <= FRAME_EDGE;
            frame_left <= frame_count;
          end else if (bound_start) begin
            frame_state <= FRAME_BOUND_TAIL;
            bound_sent_valid <= 1'b1;
          end
        end
        FRAME_EDGE: begin
          frame_state <= FRAME_BND;
        end
        FRAME_BND: begin
          frame_state <= (frame_left == 4'd1) ? FRAME_TAIL : FRAME_EDGE;
          frame_left <= frame_left - 4'd1;
        end
        default: begin
          frame_state <= FRAME_IDLE;
        end
      endcase
    end
  end

  // the edge word is at tx_data, with tx_valid high, in the cycle of the pop, so
  // it is sent even when the link leaves RUN at the end of that cycle
  assign tx_record = buffer_pop;

  // credits
  // two stages give a credit pulse the same latency as an init code through
  // the deframer, so a grant right behind the peer's last code lands after
  // the clear that the code causes
  logic credit_pin;
  logic credit_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_pin <= 1'b0;
      credit_sample <= 1'b0;
      credits <= '0;
    end else begin
      credit_pin <= tx_credit;
      credit_sample <= credit_pin;
      if (state_next == LINK_DISABLED || rx_init1 || rx_init2) begin
        credits <= '0;
      end else begin
        credits <= credits + 9'(credit_sample) - (record_start ? 9'(frame_count) : 9'd0);
      end
    end
  end

  // output registers and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= '0;
      tx_valid <= 1'b0;
      crc <= '0;
      first_flit <= 1'b0;
      ready <= 1'b1;
    end else begin
      crc <= crc_running;
      first_flit <= record_start || bound_start;
      tx_data <= init_send ? init_flit : (run && frame_valid) ? frame_flit : '0;
      tx_valid <= init_send || (run && frame_valid);
      ready <= state != LINK_RUN || 4'(BUFFER_DEPTH) - buffer_count > 4'(IN_FLIGHT);
    end
  end

  buffer_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    buffer_write |-> buffer_count != 4'(BUFFER_DEPTH) || buffer_pop);
  credits_in_range: assert property (@(posedge clk) disable iff (!rst_n) credits <= 9'd256);
  frame_within_credits: assert property (@(posedge clk) disable iff (!rst_n)
    record_start |-> 9'(frame_count) <= credits && frame_count != 4'd0);
  clean_start_on_full_credit: assert property (@(posedge clk) disable iff (!rst_n)
    record_start && head_clean[0] |-> credits == 9'd256);
  edge_word_sent: assert property (@(posedge clk) disable iff (!rst_n)
    tx_record |-> tx_valid);
  records_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    buffer_write && buffer_count != '0 |-> !stamp_before(rec.stamp, head.stamp));

endmodule
