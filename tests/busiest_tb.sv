`timescale 1ns/1ps

module busiest_tb;

  localparam string LOG_PREFIX = "BUSY";
  localparam real WATCHDOG_NS = 200_000.0;

  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_DOMAIN_EN = 12'h028;
  localparam logic [11:0] REG_RELEASED = 12'h038;

  // capture and replay on, every link enabled
  localparam logic [31:0] CTRL_ALL = 32'hF3;

  localparam int PHASE_CYCLES = 1500;
  localparam int SETTLE_CYCLES = 300;
  localparam int LEAST_RELEASES = 900;
  localparam int LEAST_FLITS = 800;

  // with every domain on every link the last of 16 records leaves order select about 36 cycles after their edge
  localparam int SUSTAINED_SPACING = 36;

  // the counter is preset this many cycles short of the carry out of bit 39, so the carry through all 40 bits and
  // their copies lands inside the flood
  localparam int WRAP_LEAD = 12;
  localparam logic [39:0] WRAP_PRESET = 40'hFF_FFFF_FFFF - 40'(WRAP_LEAD - 1);
  // a preset that moves the counter far while the links run stalls them (the horizons only rise) or puts records
  // out of order, so the counter is placed short of the wrap before bring-up and the preset in the flood is a short
  // step forward
  localparam logic [39:0] START_PRESET = 40'hFF_FFFF_FFFF - 40'd6000;

  localparam int MODE_QUIET = 0;
  localparam int MODE_FLOOD = 1;
  localparam int MODE_TOGETHER = 2;
  localparam int MODE_STAGGERED = 3;

`define CETU_NO_PEERS
  `include "cetu_harness.svh"
`undef CETU_NO_PEERS

  // every link looped back onto itself, so each record is sent, received, merged and replayed here
  for (genvar link = 0; link < 4; link++) begin : g_loop
    assign rx_data[link] = tx_data[link];
    assign rx_valid[link] = tx_valid[link];
    assign tx_credit[link] = rx_credit[link];
  end

  longint cycle;
  int fpga_mode;
  int phase_left;
  bit measuring;
  int measured;
  int released;
  int flits [4];
  int credits [4];
  int edges;
  longint measure_first;
  longint measure_last;
  longint preset_cycle;

  always @(posedge clk_base) begin
    cycle++;
    if (measuring) begin
      measured++;
      released += fpga_rep_valid === 1'b1;
      for (int link = 0; link < 4; link++) begin
        flits[link] += tx_valid[link] === 1'b1;
        credits[link] += rx_credit[link] === 1'b1;
      end
    end
  end

  // fpga side
  // the boundary word inverts every cycle, as an FPGA bus driving alternate words would, so every bit moves through
  // capture, framers, CRC and macros
  always @(posedge clk_base) begin
    logic [15:0] toggles;
    toggles = 16'h0;
    case (fpga_mode)
      MODE_FLOOD: toggles = 16'hFFFF;
      MODE_TOGETHER: if (cycle % SUSTAINED_SPACING == 0) toggles = 16'hFFFF;
      MODE_STAGGERED:
        for (int domain = 0; domain < 16; domain++)
          if ((cycle + domain * 2) % SUSTAINED_SPACING == 0)
            toggles[domain] = 1'b1;
      default: ;
    endcase
    if (fpga_mode != MODE_QUIET)
      fpga_bnd_in <= ~fpga_bnd_in;
    edges += $countones(toggles);
    fpga_clk_in <= fpga_clk_in ^ toggles;
  end

  task automatic wait_base(int count);
    repeat (count) @(negedge clk_base);
  endtask

  task automatic wait_all_run();
    logic [31:0] value;
    for (int link = 0; link < 4; link++) begin
      for (int count = 0; count < RUN_READS; count++) begin
        read_reg(link_reg(link, LINK_STATUS), value);
        if (value[1:0] === 2'd3)
          break;
      end
      if (value[1:0] !== 2'd3)
        fail("run", $sformatf("link %0d LINK_STATUS %08h, RUN not reached in %0d reads", link, value, RUN_READS));
    end
  endtask

  // status reads keep the bridge and its crossings busy while the phase runs
  task automatic run_phase(string name, int mode, bit wrap = 0);
    logic [31:0] value;
    logic [31:0] captured_before;
    logic [31:0] released_before;
    logic [31:0] captured_after;
    logic [31:0] released_after;
    read_reg(REG_CAPTURED, captured_before);
    read_reg(REG_RELEASED, released_before);
    fpga_mode = mode;
    wait_base(SETTLE_CYCLES);
    measured = 0;
    released = 0;
    flits = '{default: 0};
    credits = '{default: 0};
    measuring = 1;
    measure_first = cycle;
    if (wrap) begin
      write_reg(REG_STAMP_CMD, 32'h1);
      preset_cycle = cycle;
    end
    for (longint stop = measure_first + PHASE_CYCLES; cycle < stop;)
      read_reg(link_reg(int'(cycle % 4), LINK_STATUS), value);
    measuring = 0;
    measure_last = cycle;
    fpga_mode = MODE_QUIET;
    read_reg(REG_CAPTURED, captured_after);
    read_reg(REG_RELEASED, released_after);
    $display("phase %s: %0d cycles, %0d released, link flits %0d %0d %0d %0d, credits %0d %0d %0d %0d, CAPTURED +%0d, RELEASED +%0d",
             name, measured, released, flits[0], flits[1], flits[2], flits[3], credits[0], credits[1], credits[2],
             credits[3], captured_after - captured_before, released_after - released_before);
    $display("FIGURE %s_release_per_kcycle %0d", name, released * 1000 / measured);
    if (released * 1000 < LEAST_RELEASES * measured)
      fail("release", $sformatf("%s: %0d releases in %0d cycles", name, released, measured));
    for (int link = 0; link < 4; link++) begin
      if (flits[link] * 1000 < LEAST_FLITS * measured)
        fail("send", $sformatf("%s: link %0d sent %0d flits in %0d cycles", name, link, flits[link], measured));
      if (credits[link] == 0)
        fail("receive", $sformatf("%s: link %0d returned no credit", name, link));
    end
    if (captured_after == captured_before)
      fail("capture", $sformatf("%s: CAPTURED did not move", name));
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] high;
    fpga_mode = MODE_QUIET;
    reset_design();

    write_reg(REG_STAMP_PRESET_LO, START_PRESET[31:0]);
    write_reg(REG_STAMP_PRESET_HI, {24'h0, START_PRESET[39:32]});
    write_reg(REG_STAMP_CMD, 32'h1);
    write_reg(REG_DOMAIN_EN, 32'hFFFF);
    write_reg(REG_DOMAIN_LINKS_LO, 32'hFFFF_FFFF);
    write_reg(REG_DOMAIN_LINKS_HI, 32'hFFFF_FFFF);
    write_reg(REG_IRQ_ENABLE, 32'h1FFF);
    write_reg(REG_CTRL, CTRL_ALL);
    wait_all_run();

    run_phase("together", MODE_TOGETHER);
    run_phase("staggered", MODE_STAGGERED);
    write_reg(REG_STAMP_PRESET_LO, WRAP_PRESET[31:0]);
    write_reg(REG_STAMP_PRESET_HI, {24'h0, WRAP_PRESET[39:32]});
    run_phase("flood", MODE_FLOOD, 1);

    // the counter has wrapped once, so it reads about the cycles since the carry
    read_reg(REG_STAMP_LO, value);
    read_reg(REG_STAMP_HI, high);
    $display("stamp wrap near cycle %0d, flood measured from cycle %0d to %0d, STAMP %02h_%08h after it",
             preset_cycle + WRAP_LEAD, measure_first, measure_last, high[7:0], value);
    if (high[7:0] != 8'h00 || value > 32'(cycle - preset_cycle))
      fail("wrap", $sformatf("STAMP %02h_%08h, the preset at cycle %0d did not wrap", high[7:0], value, preset_cycle));
    if (preset_cycle + WRAP_LEAD >= measure_last)
      fail("wrap", $sformatf("the carry near cycle %0d falls after the flood", preset_cycle + WRAP_LEAD));

    read_reg(REG_OVERFLOW, value);
    $display("OVERFLOW %04h after the flood", value[15:0]);
    if (value[15:0] != 16'hFFFF)
      fail("overflow", $sformatf("OVERFLOW %04h, every domain should have overflowed in the flood", value[15:0]));
    $display("run busiest: %0d cycles, %0d domain edges driven", cycle, edges);
    finish();
  end

endmodule
