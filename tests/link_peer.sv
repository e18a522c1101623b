`timescale 1ns/1ps

package link_peer_pkg;

  typedef struct {
    logic [39:0] stamp;
    logic [3:0] domain;
    logic polarity;
    logic [31:0] bnd;
  } peer_record_t;

  // a record frame as the design sees it, with the edge at which its tail enters the design's input register
  typedef struct {
    longint tail_edge;
    int count;
    logic [39:0] first_stamp;
  } peer_frame_t;

  // a record frame sent by the design, as the peer parses it
  typedef struct {
    int count;
    logic [12:0] stamp_high;
    bit reserved_zero;
    bit crc_good;
    int first_record;
  } peer_rx_frame_t;

  // the credits a record frame of the design began with, as the peer counts them, and whether the frame followed
  // the tail of a lower-bound frame directly
  typedef struct {
    int credits;
    bit after_bound;
  } peer_start_t;

  // a rule of the link that the design broke, as the peer saw it
  typedef struct {
    string tag;
    string text;
  } peer_violation_t;

  localparam int PEER_QUEUE_DEPTH = 256;

  localparam int PEER_DISABLED = 0;
  localparam int PEER_INIT1 = 1;
  localparam int PEER_INIT2 = 2;
  localparam int PEER_RUN = 3;

  function automatic bit stamp_before(logic [39:0] a, logic [39:0] b);
    logic [39:0] difference;
    difference = a - b;
    return difference[39];
  endfunction

  // crc-16/ccitt-false over the top bits of a word, most significant first
  function automatic logic [15:0] crc_add(logic [15:0] crc, logic [31:0] word, int bits);
    for (int bit_index = 31; bit_index >= 32 - bits; bit_index--) begin
      if (crc[15] ^ word[bit_index])
        crc = {crc[14:0], 1'b0} ^ 16'h1021;
      else
        crc = {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

endpackage

// a peer chip at the far end of one link, joined register to register in both directions
module link_peer
  import link_peer_pkg::*;
(
  input  logic clk,
  input  logic [31:0] in_data,
  input  logic in_valid,
  input  logic credit_in,
  output logic [31:0] out_data,
  output logic out_valid,
  output logic credit_out
);

  int state = PEER_DISABLED;
  longint cycle;

  // initialization
  int code_timer;
  bit init1_sent;
  bit init2_sent;
  bit code_kept;
  bit final_due;

  // credits granted by the design, and the records the peer's own queue holds for the link. A stay that opens
  // while the queue holds records of an earlier one grants nothing until they are released, then all 256
  int credits;
  int held;
  int grant_left;
  bit grant_waits;

  // the design's credits as the peer counts them, the last four pulses not yet counted by the design
  int granted;
  int taken;
  logic [3:0] recent_pulses;
  peer_start_t frame_starts [$];

  // the records each side sent in this stay in RUN, for the clean-start rule
  bit sent_in_run;
  logic [39:0] sent_last;
  bit received_in_run;
  logic [39:0] received_last;
  peer_violation_t violations [$];

  // what the peer sends
  peer_record_t records [$];
  logic [39:0] bound;
  bit bound_set;
  logic [39:0] last_bound;
  bit bound_sent;
  bit paused;
  int max_count = 8;
  int frame_period;
  int tail_phase;
  logic [31:0] flits [$];
  bit flits_end_record;
  peer_frame_t frame_now;
  peer_frame_t frames [$];
  longint first_frame_edge = -1;

  // where the peer is in the design's frames, and the edge that loaded the design's last INIT2 into tx_data
  int in_left;
  longint init2_edge = -1;
  bit in_bound;
  bit in_bound_ended;
  bit in_record;
  int in_count;
  int in_credits;
  logic [12:0] in_high;

  initial begin
    out_data = 32'h0;
    out_valid = 1'b0;
    credit_out = 1'b0;
  end

  task automatic enable();
    state = PEER_INIT1;
    code_timer = 0;
    init1_sent = 0;
    init2_sent = 0;
    code_kept = 0;
    final_due = 0;
    credits = 0;
    flits.delete();
    in_left = 0;
    bound_sent = 0;
    first_frame_edge = -1;
  endtask

  task automatic disable_link();
    state = PEER_DISABLED;
    credits = 0;
    grant_left = 0;
    grant_waits = 0;
    flits.delete();
  endtask

  task automatic push(logic [39:0] stamp, logic [3:0] domain, logic polarity, logic [31:0] bnd);
    records.push_back('{stamp, domain, polarity, bnd});
  endtask

  // records released from the peer's queue, each returning a credit one a cycle in RUN. A release during the
  // wait at the start of a stay adds nothing, and the last one of the wait starts the full grant
  task automatic give(int count);
    if (count > held) begin
      violations.push_back('{"peer", $sformatf("the bench released %0d records from a peer queue that holds %0d",
                                               count, held)});
      count = held;
    end
    held -= count;
    if (state != PEER_RUN)
      return;
    if (!grant_waits) begin
      grant_left += count;
    end else if (held == 0) begin
      grant_waits = 0;
      grant_left = PEER_QUEUE_DEPTH;
    end
  endtask

  task automatic release_all();
    give(held);
  endtask

  task automatic set_bound(logic [39:0] value);
    bound = value;
    bound_set = 1;
  endtask

  // frames of one record, with every tail at the design on an edge congruent to phase modulo 4
  task automatic stream(int phase);
    max_count = 1;
    frame_period = 4;
    tail_phase = phase;
    paused = 0;
  endtask

  // a record needs a clean start 2^27 or more after the record sent before it in the same stay in RUN. The
  // first of a stay needs none, because the receiver's first credit of a stay shows its queue empty
  function automatic bit needs_clean_start(bit any, logic [39:0] previous, logic [39:0] stamp);
    logic [39:0] distance;
    distance = stamp - previous;
    return any && distance[39:27] != 13'h0;
  endfunction

  function automatic void enter(int next);
    state = next;
    code_timer = 0;
  endfunction

  function automatic void code_received(bit init2);
    credits = 0;
    case (state)
      PEER_INIT1:
        if (init1_sent)
          enter(PEER_INIT2);
        else
          code_kept = 1;
      PEER_INIT2:
        if (init2 && init2_sent)
          final_due = 1;
      PEER_RUN:
        if (!init2) begin
          flits.delete();
          init1_sent = 0;
          init2_sent = 0;
          enter(PEER_INIT2);
        end
      default: ;
    endcase
  endfunction

  // the design's flits are followed by position, so that frame data is never taken for a code
  // a header at edge h was chosen on the credit count of the cycle before edge h - 1, which holds the pulses
  // this peer sent up to edge h - 5
  function automatic void receive(logic valid, logic [31:0] data, logic credit);
    logic [39:0] stamp;
    bit after_bound;
    after_bound = in_bound_ended;
    in_bound_ended = 0;
    if (state == PEER_DISABLED) begin
      in_left = 0;
      return;
    end
    if (valid !== 1'b1) begin
      in_left = 0;
    end else if (in_left > 0) begin
      in_left--;
      in_bound_ended = in_bound && in_left == 0;
      if (in_record && state == PEER_RUN) begin
        if (in_left == 2 * in_count) begin
          stamp = {in_high, data[26:0]};
          if (needs_clean_start(received_in_run, received_last, stamp) && in_credits < PEER_QUEUE_DEPTH)
            violations.push_back('{"clean", $sformatf(
                "edge %0d: a frame whose first record %010h needs a clean start began with %0d credits, the peer holding %0d records",
                cycle, stamp, in_credits, held)});
        end
        if (in_left % 2 == 0 && in_left > 0) begin
          received_last = {in_high, data[26:0]};
          received_in_run = 1;
        end
        if (in_left == 0)
          held += in_count;
      end
    end else begin
      in_record = 0;
      in_bound = 0;
      case (data[31:28])
        4'hA: begin
          in_left = 2 * int'(data[27:24]) + 1;
          if (state == PEER_RUN) begin
            in_record = 1;
            in_count = int'(data[27:24]);
            in_high = data[12:0];
            in_credits = granted - $countones(recent_pulses) - taken;
            frame_starts.push_back('{in_credits, after_bound});
            if (in_count > in_credits)
              violations.push_back('{"credits", $sformatf("edge %0d: a frame of %0d records began with %0d credits",
                                                          cycle, in_count, in_credits)});
            taken += in_count;
          end
        end
        4'hB: begin
          in_left = 1;
          in_bound = 1;
        end
        4'hC, 4'hD:
          if (data[27:24] == 4'h0) begin
            if (data[31:28] == 4'hD)
              init2_edge = cycle - 1;
            code_received(data[31:28] == 4'hD);
          end
        default: ;
      endcase
    end
    if (credit === 1'b1)
      credits++;
  endfunction

  // the bound promises that nothing older follows, so it never passes the oldest record still to send
  function automatic logic [39:0] bound_now();
    if (records.size() > 0 && stamp_before(records[0].stamp, bound))
      return records[0].stamp;
    return bound;
  endfunction

  function automatic void build_record_frame();
    int count;
    logic [15:0] crc;
    logic [31:0] word;
    count = 1;
    while (count < max_count && count < records.size() && count < credits &&
           records[count].stamp[39:27] == records[0].stamp[39:27])
      count++;
    sent_last = records[count - 1].stamp;
    sent_in_run = 1;
    word = {4'hA, 4'(count), 11'h0, records[0].stamp[39:27]};
    crc = crc_add(16'hFFFF, word, 32);
    flits.push_back(word);
    frame_now = '{0, count, records[0].stamp};
    for (int index = 0; index < count; index++) begin
      word = {records[0].polarity, records[0].domain, records[0].stamp[26:0]};
      crc = crc_add(crc, word, 32);
      flits.push_back(word);
      crc = crc_add(crc, records[0].bnd, 32);
      flits.push_back(records[0].bnd);
      void'(records.pop_front());
    end
    crc = crc_add(crc, 32'h0, 16);
    flits.push_back({16'h0, crc});
    credits -= count;
    flits_end_record = 1;
  endfunction

  function automatic void build_bound_frame(logic [39:0] value);
    logic [15:0] crc;
    logic [31:0] word;
    word = {4'hB, value[39:12]};
    crc = crc_add(16'hFFFF, word, 32);
    flits.push_back(word);
    crc = crc_add(crc, {value[11:0], 20'h0}, 16);
    flits.push_back({value[11:0], 4'h0, crc});
    last_bound = value;
    bound_sent = 1;
    flits_end_record = 0;
  endfunction

  always @(posedge clk) begin
    logic [31:0] data;
    logic valid;
    logic credit;
    bit phase_ok;

    cycle++;
    receive(in_valid, in_data, credit_in);
    data = 32'h0;
    valid = 1'b0;
    credit = 1'b0;

    case (state)
      PEER_INIT1, PEER_INIT2: begin
        if (final_due) begin
          data = {4'hD, 4'h0, cycle[23:0]};
          valid = 1'b1;
          final_due = 0;
          state = PEER_RUN;
          grant_waits = held > 0;
          grant_left = grant_waits ? 0 : PEER_QUEUE_DEPTH;
          bound_sent = 0;
          granted = 0;
          taken = 0;
          recent_pulses = 4'h0;
          sent_in_run = 0;
          received_in_run = 0;
        end else if (code_timer == 0) begin
          data = {state == PEER_INIT1 ? 4'hC : 4'hD, 4'h0, cycle[23:0]};
          valid = 1'b1;
          code_timer = 3;
          if (state == PEER_INIT1) begin
            init1_sent = 1;
            if (code_kept)
              enter(PEER_INIT2);
          end else begin
            init2_sent = 1;
          end
        end else begin
          code_timer--;
        end
      end

      PEER_RUN: begin
        // the grant starts in the cycle after the final code
        if (grant_left > 0) begin
          credit = 1'b1;
          grant_left--;
        end

        if (flits.size() == 0 && !paused) begin
          // a tail driven at edge cycle + 3 enters the design at edge cycle + 4
          phase_ok = frame_period == 0 || (cycle - tail_phase) % frame_period == 0;
          if (records.size() > 0 && credits > 0 && phase_ok &&
              (credits == PEER_QUEUE_DEPTH || !needs_clean_start(sent_in_run, sent_last, records[0].stamp)))
            build_record_frame();
          else if (records.size() == 0 && bound_set && (!bound_sent || bound_now() != last_bound))
            build_bound_frame(bound_now());
        end

        if (flits.size() > 0) begin
          data = flits.pop_front();
          valid = 1'b1;
          if (flits.size() == 0) begin
            if (first_frame_edge < 0)
              first_frame_edge = cycle + 1;
            if (flits_end_record) begin
              frame_now.tail_edge = cycle + 1;
              frames.push_back(frame_now);
            end
          end
        end
      end

      default: ;
    endcase

    granted += int'(credit);
    recent_pulses = {recent_pulses[2:0], credit};

    out_data <= data;
    out_valid <= valid;
    credit_out <= credit;
  end

  // the design's frames, parsed by position as above, with each record's stamp rebuilt from its header
  peer_rx_frame_t rx_frames [$];
  peer_record_t rx_records [$];
  int rx_bounds;
  int rx_bad_bounds;
  int rx_cut;
  int parse_left;
  int parse_word;
  bit parse_bound;
  logic [15:0] parse_crc;
  logic [31:0] parse_edge;

  // lower-bound values and the cycles in which bounds and records arrived
  logic [39:0] rx_bound_values [$];
  longint rx_bound_cycles [$];
  longint rx_record_cycles [$];
  logic [27:0] parse_bound_high;

  always @(posedge clk) begin
    if (state == PEER_DISABLED || in_valid !== 1'b1) begin
      if (parse_left > 0)
        rx_cut++;
      parse_left = 0;
    end else if (parse_left == 0) begin
      parse_word = 0;
      parse_crc = crc_add(16'hFFFF, in_data, 32);
      case (in_data[31:28])
        4'hA: begin
          rx_frames.push_back('{int'(in_data[27:24]), in_data[12:0], in_data[23:13] == 11'h0, 0, rx_records.size()});
          parse_left = 2 * int'(in_data[27:24]) + 1;
          parse_bound = 0;
        end
        4'hB: begin
          parse_left = 1;
          parse_bound = 1;
          parse_bound_high = in_data[27:0];
        end
        default: ;
      endcase
    end else begin
      parse_left--;
      parse_word++;
      if (parse_left == 0) begin
        if (parse_bound) begin
          rx_bounds++;
          if (crc_add(parse_crc, in_data, 16) != in_data[15:0] || in_data[19:16] != 4'h0)
            rx_bad_bounds++;
          rx_bound_values.push_back({parse_bound_high, in_data[31:20]});
          rx_bound_cycles.push_back(cycle);
        end else begin
          rx_frames[$].crc_good = crc_add(parse_crc, in_data, 16) == in_data[15:0];
          rx_frames[$].reserved_zero &= in_data[31:16] == 16'h0;
        end
      end else if (parse_word % 2 == 1) begin
        parse_edge = in_data;
        parse_crc = crc_add(parse_crc, in_data, 32);
      end else begin
        rx_records.push_back('{{rx_frames[$].stamp_high, parse_edge[26:0]}, parse_edge[30:27], parse_edge[31], in_data});
        rx_record_cycles.push_back(cycle);
        parse_crc = crc_add(parse_crc, in_data, 32);
      end
    end
  end

endmodule
