module cetu_merge
  import cetu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic replay_en,
  input  logic [3:0] link_en,

  input  logic [3:0] head_valid,
  input  record_t [3:0] head_record,
  input  logic [3:0] next_valid,
  input  logic [3:0][39:0] next_stamp,
  input  logic [3:0] skid_valid,
  input  logic [3:0][39:0] skid_stamp,
  input  logic [3:0] pending,
  input  logic [3:0][39:0] horizon,
  input  logic [3:0] horizon_valid,

  output logic [3:0] may_pop,
  output logic [3:0] pop,
  output logic [3:0] discard,
  output logic [3:0] effective_en,
  output logic release_valid,
  output logic [1:0] release_link,
  output record_t release_record
);

  localparam logic [1:0] FROM_HEAD = 2'd0;
  localparam logic [1:0] FROM_NEXT = 2'd1;
  localparam logic [1:0] FROM_SKID = 2'd2;

  // (stamp, link) order between entries of two different links
  function automatic logic entry_before(input logic [39:0] a, input int a_link, input logic [39:0] b, input int b_link);
    if (a_link < b_link)
      return !stamp_before(b, a);
    else
      return stamp_before(a, b);
  endfunction

  logic [3:0][39:0] head_stamp;

  for (genvar i = 0; i < 4; i++) begin : g_stamp
    assign head_stamp[i] = head_record[i].stamp;
  end

  // registered order bits, [i][j] = entry of link i goes before entry of link j
  logic [3:0][3:0] head_head;
  logic [3:0][3:0] next_head;
  logic [3:0][3:0] next_next;
  logic [3:0][3:0] head_horizon;
  logic [3:0] fresh;

  // compare results are kept as nets, so that synthesis cannot share a
  // compare behind the winner select and put it into the loop.
  (* keep *) logic [3:0][3:0] skid_head;
  (* keep *) logic [3:0][3:0] skid_next;
  (* keep *) logic [3:0][3:0] skid_skid;
  (* keep *) logic [3:0][3:0] head_horizon_now;
  (* keep *) logic [3:0][3:0] next_horizon_now;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        skid_head[i][j] = 1'b0;
        skid_next[i][j] = 1'b0;
        skid_skid[i][j] = 1'b0;
        head_horizon_now[i][j] = 1'b0;
        next_horizon_now[i][j] = 1'b0;
        if (i != j) begin
          skid_head[i][j] = entry_before(skid_stamp[i], i, head_stamp[j], j);
          skid_next[i][j] = entry_before(skid_stamp[i], i, next_stamp[j], j);
          head_horizon_now[i][j] = horizon_valid[j] && entry_before(head_stamp[i], i, horizon[j], j);
          next_horizon_now[i][j] = horizon_valid[j] && entry_before(next_stamp[i], i, horizon[j], j);
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        skid_skid[i][j] = entry_before(skid_stamp[i], i, skid_stamp[j], j);
        skid_skid[j][i] = !skid_skid[i][j];
      end
    end
  end

  // a commit shows in pending a cycle before its horizon reaches the
  // horizon bits, so pending may be a cycle old and still blocks in time.
  logic [3:0] pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending_q <= '0;
    else
      pending_q <= pending;
  end

  // links in the release rule
  // a disabled link has no peer, so its head never wins and neither its
  // queue nor its horizon holds back the others. its records are discarded
  // from the head one a cycle, because released later they would go back in
  // stamp order. the mask is registered to keep the enable write out of the
  // winner loop.
  logic [3:0] member;

  // an enable set while the discard still holds records of the link waits
  // until they are gone, to keep them out of the new session. pending_q lags
  // the queue by a cycle and a commit at the clear shows two edges late, so
  // the hold relies on control writes being at least three edges apart.
  assign effective_en = link_en & (member | ~(head_valid | pending_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      member <= '0;
    else
      member <= effective_en;
  end

  // winner from the registered bits
  logic [3:0] active;
  logic [3:0] blocking;
  logic [3:0] winner;
  logic [3:0] eligible;
  logic release_now;

  assign active = head_valid & ~fresh & member;
  assign blocking = member & ((head_valid & fresh) | (~head_valid & pending_q));

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      winner[i] = active[i];
      eligible[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (i != j) begin
          if (active[j] && !head_head[i][j])
            winner[i] = 1'b0;
          if (member[j] && !active[j] && (head_valid[j] || pending_q[j] || !head_horizon[i][j]))
            eligible[i] = 1'b0;
        end
      end
    end
  end

  assign release_now = replay_en && !(|blocking) && (|(winner & eligible));
  assign discard = head_valid & ~fresh & ~member;
  assign pop = (release_now ? winner : 4'b0000) | discard;

  // every pop without the release check, for the record clock gates
  assign may_pop = winner | discard;

  // where each head and next entry comes from at this edge
  logic [3:0][1:0] head_from;
  logic [3:0][1:0] next_from;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (head_valid[i] && !pop[i])
        head_from[i] = FROM_HEAD;
      else if (pop[i] && next_valid[i])
        head_from[i] = FROM_NEXT;
      else
        head_from[i] = FROM_SKID;
      if (next_valid[i] && !pop[i])
        next_from[i] = FROM_NEXT;
      else
        next_from[i] = FROM_SKID;
    end
  end

  // order bit of two entries given where each one comes from
  function automatic logic pick(
    input logic [1:0] from_a,
    input logic [1:0] from_b,
    input logic head_head_ab,
    input logic next_head_ab,
    input logic next_head_ba,
    input logic next_next_ab,
    input logic skid_head_ab,
    input logic skid_head_ba,
    input logic skid_next_ab,
    input logic skid_next_ba,
    input logic skid_skid_ab
  );
    case ({from_a, from_b})
      {FROM_HEAD, FROM_HEAD}: return head_head_ab;
      {FROM_HEAD, FROM_NEXT}: return !next_head_ba;
      {FROM_HEAD, FROM_SKID}: return !skid_head_ba;
      {FROM_NEXT, FROM_HEAD}: return next_head_ab;
      {FROM_NEXT, FROM_NEXT}: return next_next_ab;
      {FROM_NEXT, FROM_SKID}: return !skid_next_ba;
      {FROM_SKID, FROM_HEAD}: return skid_head_ab;
      {FROM_SKID, FROM_NEXT}: return skid_next_ab;
      default: return skid_skid_ab;
    endcase
  endfunction

  // order bit update, selected by the winner
  logic [3:0][3:0] head_head_d;
  logic [3:0][3:0] next_head_d;
  logic [3:0][3:0] next_next_d;
  logic [3:0][3:0] head_horizon_d;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        head_head_d[i][j] = pick(head_from[i], head_from[j], head_head[i][j], next_head[i][j], next_head[j][i], next_next[i][j], skid_head[i][j], skid_head[j][i], skid_next[i][j], skid_next[j][i], skid_skid[i][j]);
        next_head_d[i][j] = pick(next_from[i], head_from[j], head_head[i][j], next_head[i][j], next_head[j][i], next_next[i][j], skid_head[i][j], skid_head[j][i], skid_next[i][j], skid_next[j][i], skid_skid[i][j]);
        next_next_d[i][j] = pick(next_from[i], next_from[j], head_head[i][j], next_head[i][j], next_head[j][i], next_next[i][j], skid_head[i][j], skid_head[j][i], skid_next[i][j], skid_next[j][i], skid_skid[i][j]);
        if (head_from[i] == FROM_HEAD)
          head_horizon_d[i][j] = head_horizon_now[i][j];
        else
          head_horizon_d[i][j] = next_horizon_now[i][j];
        if (i == j) begin
          head_head_d[i][j] = 1'b0;
          next_head_d[i][j] = 1'b0;
          next_next_d[i][j] = 1'b0;
          head_horizon_d[i][j] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_head <= '0;
      next_head <= '0;
      next_next <= '0;
      head_horizon <= '0;
    end else begin
      head_head <= head_head_d;
      next_head <= next_head_d;
      next_next <= next_next_d;
      head_horizon <= head_horizon_d;
    end
  end

  // a head loaded from the skid entry gets its horizon bits in its first
  // cycle, so it sits out that cycle and blocks every release.
  logic [3:0] fresh_d;

  always_comb begin
    for (int i = 0; i < 4; i++)
      fresh_d[i] = head_from[i] == FROM_SKID && skid_valid[i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fresh <= '0;
    else
      fresh <= fresh_d;
  end

  // release register
  // fpga_rep_* follow it after the three replay stages, so a record is at
  // the east pins four cycles after the cycle of its release decision.
  logic [1:0] winner_link;

  always_comb begin
    winner_link = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (winner[i])
        winner_link = 2'(i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      release_valid <= 1'b0;
    else
      release_valid <= release_now;
  end

  always_ff @(posedge clk) begin
    if (release_now) begin
      release_link <= winner_link;
      release_record <= head_record[winner_link];
    end
  end

  // checks
  a_one_release: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(pop & member));
  a_pop_active: assert property (@(posedge clk) disable iff (!rst_n) (pop & ~active & ~discard) == 4'b0000);
  a_one_winner: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(winner));
  a_some_winner: assert property (@(posedge clk) disable iff (!rst_n) (|active) |-> (|winner));
  a_member_pop: assert property (@(posedge clk) disable iff (!rst_n) (pop & ~member) == discard);
  a_enable_hold: assert property (@(posedge clk) disable iff (!rst_n) (effective_en & ~member & (head_valid | pending_q)) == 4'b0000);

endmodule
