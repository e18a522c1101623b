module cetu_horizon
  import cetu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [39:0] stamp,
  input  logic [3:0] init_clear,
  input  logic [3:0] bound_valid,
  input  logic [3:0][39:0] bound_value,
  input  logic [3:0] commit,
  input  logic [3:0][39:0] commit_stamp,
  output logic [3:0][39:0] horizon,
  output logic [3:0] horizon_valid
);

  // local copy of the counter, which has a wide fanout
  logic [39:0] stamp_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stamp_q <= '0;
    else
      stamp_q <= stamp;
  end

  // stale when the counter is 2^38 to 2^39 past the horizon
  logic [3:0][39:0] age;
  logic [3:0] stale;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      age[i] = stamp_q - horizon[i];
      stale[i] = age[i][39:38] == 2'b01;
    end
  end

  // one clock gate per peer, open on a bound or a commit
  for (genvar i = 0; i < 4; i++) begin : g_peer
    logic horizon_clk;
    logic [39:0] horizon_q;

    cetu_clock_gate u_gate (
      .clk(clk),
      .enable(bound_valid[i] || commit[i] || !rst_n),
      .test_enable(scan_en),
      .gated_clk(horizon_clk)
    );

    always_ff @(posedge horizon_clk or negedge rst_n) begin
      if (!rst_n)
        horizon_q <= '0;
      else if (bound_valid[i])
        horizon_q <= bound_value[i];
      else
        horizon_q <= commit_stamp[i];
    end

    assign horizon[i] = horizon_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horizon_valid <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (init_clear[i])
          horizon_valid[i] <= 1'b0;
        else if (bound_valid[i] || commit[i])
          horizon_valid[i] <= 1'b1;
        else if (stale[i])
          horizon_valid[i] <= 1'b0;
      end
    end
  end

  a_one_source: assert property (@(posedge clk) disable iff (!rst_n) (bound_valid & commit) == 4'b0000);

endmodule
