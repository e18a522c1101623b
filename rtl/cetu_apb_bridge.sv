module cetu_apb_bridge (
  input  logic pclk,
  input  logic presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic apb_irq,

  output logic bus_request,
  output logic bus_write,
  output logic [9:0] bus_addr,
  output logic [31:0] bus_wdata,
  output logic bridge_up,
  output logic ready_seen,
  input  logic bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic bus_error,
  input  logic base_reset,
  input  logic base_ready,
  input  logic base_irq
);

  // base-side state in pclk
  logic ack_sync;
  logic base_reset_sync;
  logic base_ready_sync;

  cetu_sync u_sync_ack (
    .clk(pclk),
    .rst_n(presetn),
    .d(bus_ack),
    .q(ack_sync)
  );

  cetu_sync u_sync_base_reset (
    .clk(pclk),
    .rst_n(presetn),
    .d(base_reset),
    .q(base_reset_sync)
  );

  cetu_sync u_sync_base_ready (
    .clk(pclk),
    .rst_n(presetn),
    .d(base_ready),
    .q(base_ready_sync)
  );

  cetu_sync u_sync_irq (
    .clk(pclk),
    .rst_n(presetn),
    .d(base_irq),
    .q(apb_irq)
  );

  // ready_seen returns the bridge's view of base_ready and falls at the same
  // edge as a request that the bridge cuts. the base side waits for it before
  // it is ready again, so a request cut here is never performed there.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      bridge_up <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      bridge_up <= 1'b1;
      ready_seen <= base_ready_sync;
    end
  end

  // transfer control
  logic transfer;
  logic start;
  logic refuse;
  logic done;
  logic cut;

  assign transfer = apb_psel && apb_penable && !apb_pready;
  assign start = transfer && !bus_request && base_ready_sync && !ack_sync && !base_reset_sync;
  assign refuse = transfer && !bus_request && base_reset_sync;
  assign done = bus_request && ack_sync && base_ready_sync;
  assign cut = bus_request && !base_ready_sync;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      bus_request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= done || cut || refuse;
      apb_pslverr <= (done && bus_error) || cut || refuse;

      if (start) begin
        bus_request <= 1'b1;
      end else if (done || cut) begin
        bus_request <= 1'b0;
      end

      if (done) begin
        apb_prdata <= bus_rdata;
      end else if (cut || refuse) begin
        apb_prdata <= 32'd0;
      end
    end
  end

  // held from the request until the base side has taken it, and never
  // cleared by presetn, so a request cut by it never shows the base side
  // a changing address or data
  always_ff @(posedge pclk) begin
    if (start) begin
      bus_write <= apb_pwrite;
      bus_addr <= apb_paddr[11:2];
      bus_wdata <= apb_pwdata;
    end
  end

  // checks
  assert property (@(posedge pclk) disable iff (!presetn) apb_pready |-> !bus_request);
  assert property (@(posedge pclk) disable iff (!presetn) bus_request && $past(bus_request) |-> $stable(bus_addr) && $stable(bus_wdata) && $stable(bus_write));

endmodule
