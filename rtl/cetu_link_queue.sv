module cetu_link_queue
  import cetu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] link_state,

  input  logic wr_valid,
  input  logic [31:0] wr_edge,
  input  logic [31:0] wr_bnd,
  input  logic [39:0] wr_stamp,
  input  logic commit,
  input  logic rollback,
  output logic queue_empty,
  output logic queue_full,
  output logic rx_credit,

  output logic head_valid,
  output record_t head_record,
  output logic next_valid,
  output logic [39:0] next_stamp,
  output logic skid_valid,
  output logic [39:0] skid_stamp,
  output logic pending,
  input  logic may_pop,
  input  logic pop
);

  // pointers, one bit above the address
  logic [8:0] write_ptr;
  logic [8:0] commit_ptr;
  logic [8:0] read_ptr;
  logic [8:0] release_ptr;

  // write register
  logic write_valid_q;
  logic [7:0] write_addr_q;
  logic [31:0] write_edge_q;
  logic [31:0] write_bnd_q;

  // read pipeline
  logic read_issue;
  logic macro_valid;
  logic read_valid;
  logic [31:0] read_edge_q;
  logic [31:0] read_bnd_q;
  logic [31:0] edge_dout;
  logic [31:0] bnd_dout;
  logic [39:0] base_stamp;
  logic skid_full;
  logic spare_full;
  record_t skid_record;
  record_t spare_record;
  record_t next_record;
  record_t read_record;

  // credit return
  logic run;
  logic run_q;
  logic [8:0] credit_count;
  logic credit_send;
  logic [8:0] held;
  logic [8:0] free_entries;
  logic grant_waits;

  // increments ahead of pop and read issue, which come late
  (* keep *) logic [8:0] release_next;
  (* keep *) logic [8:0] read_next;

  assign release_next = release_ptr + 9'd1;
  assign read_next = read_ptr + 9'd1;

  assign queue_empty = write_ptr == release_ptr;
  assign queue_full = (write_ptr[8] != release_ptr[8]) && (write_ptr[7:0] == release_ptr[7:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      commit_ptr <= '0;
      release_ptr <= '0;
    end else begin
      if (rollback)
        write_ptr <= commit_ptr;
      else if (wr_valid)
        write_ptr <= write_ptr + 9'd1;
      if (commit)
        commit_ptr <= write_ptr + 9'(wr_valid);
      if (pop)
        release_ptr <= release_next;
    end
  end

  // write register ahead of the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_valid_q <= 1'b0;
    else
      write_valid_q <= wr_valid;
  end

  logic write_clk;

  cetu_clock_gate u_gate_write (
    .clk(clk),
    .enable(wr_valid),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr_q <= write_ptr[7:0];
    write_edge_q <= wr_edge;
    write_bnd_q <= wr_bnd;
  end

  cetu_sram_2p u_edge_ram (
    .clk(clk),
    .write_enable(write_valid_q),
    .write_addr(write_addr_q),
    .write_data(write_edge_q),
    .read_enable(read_issue),
    .read_addr(read_ptr[7:0]),
    .read_data(edge_dout)
  );

  cetu_sram_2p u_bnd_ram (
    .clk(clk),
    .write_enable(write_valid_q),
    .write_addr(write_addr_q),
    .write_data(write_bnd_q),
    .read_enable(read_issue),
    .read_addr(read_ptr[7:0]),
    .read_data(bnd_dout)
  );

  // read issue
  // a read goes out only when head, next, both skid entries and the read
  // register can hold every record in flight even if the link loses next
  // cycle. The address in the write register is never read.
  logic [2:0] slots_used;
  logic readable;
  logic room_now;
  logic room_after_pop;

  assign slots_used = 3'(head_valid) + 3'(next_valid) + 3'(skid_full) + 3'(spare_full) + 3'(read_valid) + 3'(macro_valid);
  assign readable = (read_ptr != commit_ptr) && !(write_valid_q && write_addr_q == read_ptr[7:0]);
  assign room_now = readable && slots_used <= 3'd4;
  assign room_after_pop = readable && slots_used <= 3'd5;
  assign read_issue = pop ? room_after_pop : room_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      macro_valid <= 1'b0;
    end else begin
      if (read_issue)
        read_ptr <= read_next;
      macro_valid <= read_issue;
    end
  end

  // read register at the macro pins
  // the load enable gates the clock, because a hold mux on the data would
  // eat into the margin after the macro's clock-to-output.
  logic read_clk;

  cetu_clock_gate u_read_gate (
    .clk(clk),
    .enable(macro_valid),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_edge_q <= edge_dout;
    read_bnd_q <= bnd_dout;
  end

  // stamp rebuild from the previous record
  logic carry;

  assign carry = read_edge_q[26:0] < base_stamp[26:0];
  assign read_record.stamp = {base_stamp[39:27] + 13'(carry), read_edge_q[26:0]};
  assign read_record.domain = read_edge_q[30:27];
  assign read_record.polarity = read_edge_q[31];
  assign read_record.bnd = read_bnd_q;

  // move into head, next and skid
  // a rebuilt record enters only the skid entries, so the merge compares
  // registered stamps only. Each entry is formed with and without a pop, and
  // the late pop from the merge only selects.
  logic skid_free;
  logic read_move;
  logic read_move_held;

  assign skid_free = !skid_full || !(head_valid && next_valid);
  assign read_move_held = read_valid && (skid_free || !spare_full);
  assign read_move = pop ? read_valid : read_move_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      skid_full <= 1'b0;
      spare_full <= 1'b0;
    end else begin
      read_valid <= macro_valid || (read_valid && !read_move);
      if (pop) begin
        head_valid <= next_valid || skid_full;
        next_valid <= next_valid && skid_full;
        skid_full <= spare_full || read_valid;
        spare_full <= spare_full && read_valid;
      end else begin
        head_valid <= head_valid || skid_full;
        next_valid <= next_valid || (head_valid && skid_full);
        if (skid_free)
          skid_full <= spare_full || read_valid;
        if (skid_free || !spare_full)
          spare_full <= spare_full ? read_valid : read_valid && !skid_free;
      end
    end
  end

  record_t head_held;
  record_t next_held;
  record_t skid_held;
  record_t spare_held;
  record_t skid_refill;

  assign skid_refill = spare_full ? spare_record : read_record;
  assign head_held = head_valid ? head_record : skid_record;
  assign next_held = (head_valid && !next_valid) ? skid_record : next_record;
  assign skid_held = skid_free ? skid_refill : skid_record;
  assign spare_held = (spare_full ? skid_free : !skid_free) ? read_record : spare_record;

  // record clocks
  // pop comes late in the cycle from the merge, so the gates open on may_pop,
  // which covers every pop and is formed from registers only. each enable
  // also covers the cycles in which the held value of its entry changes.
  logic head_clk;
  logic next_clk;
  logic skid_clk;
  logic spare_clk;

  cetu_clock_gate u_gate_head (
    .clk(clk),
    .enable(may_pop || !head_valid),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  cetu_clock_gate u_gate_next (
    .clk(clk),
    .enable(may_pop || !next_valid),
    .test_enable(scan_en),
    .gated_clk(next_clk)
  );

  cetu_clock_gate u_gate_skid (
    .clk(clk),
    .enable(may_pop || skid_free),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  cetu_clock_gate u_gate_spare (
    .clk(clk),
    .enable(may_pop || (spare_full == skid_free)),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_record <= pop ? (next_valid ? next_record : skid_record) : head_held;
  end

  always_ff @(posedge next_clk) begin
    next_record <= pop ? skid_record : next_held;
  end

  always_ff @(posedge skid_clk) begin
    skid_record <= pop ? skid_refill : skid_held;
  end

  always_ff @(posedge spare_clk) begin
    spare_record <= pop ? read_record : spare_held;
  end

  // the base follows every rebuilt stamp and restarts with an empty queue
  logic base_clk;

  cetu_clock_gate u_gate_base (
    .clk(clk),
    .enable((wr_valid && queue_empty) || read_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(base_clk)
  );

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n)
      base_stamp <= '0;
    else if (wr_valid && queue_empty)
      base_stamp <= wr_stamp;
    else if (read_move)
      base_stamp <= read_record.stamp;
  end

  // merge view
  assign next_stamp = next_record.stamp;
  assign skid_valid = skid_full;
  assign skid_stamp = skid_record.stamp;
  assign pending = (read_ptr != commit_ptr) || macro_valid || read_valid || spare_full || skid_full || next_valid;

  // credit return
  // entering RUN with the queue empty grants all 256 entries, because the peer
  // has cleared its credits. A queue that still holds records of an earlier
  // stay grants nothing until they are released, so the sender's first credit
  // shows the queue empty and its first record reloads the stamp base.
  // Releases are counted a cycle late to keep pop out of the adder.
  logic pop_q;

  assign run = link_state == LINK_RUN;
  assign held = write_ptr - release_ptr;
  assign free_entries = 9'd256 - held;
  assign credit_send = run && run_q && credit_count != 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      pop_q <= 1'b0;
      credit_count <= '0;
      grant_waits <= 1'b0;
      rx_credit <= 1'b0;
    end else begin
      run_q <= run;
      pop_q <= pop;
      if (!run) begin
        grant_waits <= 1'b0;
      end else if (!run_q) begin
        grant_waits <= !queue_empty;
      end else if (grant_waits && queue_empty) begin
        grant_waits <= 1'b0;
      end
      if (run && !run_q)
        credit_count <= queue_empty ? free_entries : '0;
      else if (grant_waits)
        credit_count <= queue_empty ? free_entries : '0;
      else
        credit_count <= credit_count + 9'(pop_q) - 9'(credit_send);
      rx_credit <= credit_send;
    end
  end

  // checks
  a_read_known: assert property (@(posedge clk) disable iff (!rst_n) macro_valid |-> !$isunknown({edge_dout, bnd_dout}));
  a_read_slot: assert property (@(posedge clk) disable iff (!rst_n) macro_valid && read_valid |-> read_move);
  a_pop_head: assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);
  a_pop_allowed: assert property (@(posedge clk) disable iff (!rst_n) pop |-> may_pop);
  a_no_overrun: assert property (@(posedge clk) disable iff (!rst_n) wr_valid |-> !queue_full || rollback);
  a_commit_or_rollback: assert property (@(posedge clk) disable iff (!rst_n) !(commit && rollback));

endmodule
