`timescale 1ns/1ps

// the chip top's trial runs this bench around its own top
`ifndef CETU_DUT
`define CETU_DUT cetu
`endif

module cetu_tb;
  import cetu_ref::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_STAMP_LO = 12'h010;
  localparam logic [11:0] REG_STAMP_HI = 12'h014;
  localparam logic [11:0] REG_STAMP_PRESET_LO = 12'h018;
  localparam logic [11:0] REG_STAMP_PRESET_HI = 12'h01C;
  localparam logic [11:0] REG_STAMP_CMD = 12'h020;
  localparam logic [11:0] REG_STAMP_ADJUST = 12'h024;
  localparam logic [11:0] REG_DOMAIN_EN = 12'h028;
  localparam logic [11:0] REG_OVERFLOW = 12'h02C;
  localparam logic [11:0] REG_DOMAIN_LINKS_LO = 12'h030;
  localparam logic [11:0] REG_DOMAIN_LINKS_HI = 12'h034;
  localparam logic [11:0] REG_RELEASED = 12'h038;
  localparam logic [11:0] REG_CAPTURED = 12'h03C;

  localparam int LINK_STATUS = 'h00;
  localparam int LINK_CREDITS = 'h04;
  localparam int LINK_HORIZON_LO = 'h08;
  localparam int LINK_HORIZON_HI = 'h0C;
  localparam int LINK_INIT_OFFSET = 'h10;
  localparam int LINK_DELAY = 'h14;
  localparam int LINK_TX_RECORDS = 'h18;
  localparam int LINK_RX_RECORDS = 'h1C;

  localparam int RUN = 3;

  function automatic logic [11:0] link_reg(int link, int offset);
    return 12'(12'h100 + 12'h20 * link + offset);
  endfunction

  real period_ns;
  string test;
  int seed;

  logic clk_base;
  logic pclk;
  logic rst_n;
  logic presetn;

  logic [31:0] tx_data [4];
  logic tx_valid [4];
  logic rx_credit [4];
  logic [31:0] rx_data [4];
  logic rx_valid [4];
  logic tx_credit [4];

  logic [15:0] fpga_clk_in;
  logic [31:0] fpga_bnd_in;
  logic fpga_rep_valid;
  logic [1:0] fpga_rep_link;
  logic [3:0] fpga_rep_domain;
  logic fpga_rep_polarity;
  logic [39:0] fpga_rep_time;
  logic [31:0] fpga_rep_bnd;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic [8:0] scan_out;

  `CETU_DUT dut (
    .clk_base(clk_base),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'h0),
    .scan_out(scan_out),
    .link0_tx_data(tx_data[0]),
    .link0_tx_valid(tx_valid[0]),
    .link0_tx_credit(tx_credit[0]),
    .link0_rx_data(rx_data[0]),
    .link0_rx_valid(rx_valid[0]),
    .link0_rx_credit(rx_credit[0]),
    .link1_tx_data(tx_data[1]),
    .link1_tx_valid(tx_valid[1]),
    .link1_tx_credit(tx_credit[1]),
    .link1_rx_data(rx_data[1]),
    .link1_rx_valid(rx_valid[1]),
    .link1_rx_credit(rx_credit[1]),
    .link2_tx_data(tx_data[2]),
    .link2_tx_valid(tx_valid[2]),
    .link2_tx_credit(tx_credit[2]),
    .link2_rx_data(rx_data[2]),
    .link2_rx_valid(rx_valid[2]),
    .link2_rx_credit(rx_credit[2]),
    .link3_tx_data(tx_data[3]),
    .link3_tx_valid(tx_valid[3]),
    .link3_tx_credit(tx_credit[3]),
    .link3_rx_data(rx_data[3]),
    .link3_rx_valid(rx_valid[3]),
    .link3_rx_credit(rx_credit[3]),
    .fpga_clk_in(fpga_clk_in),
    .fpga_bnd_in(fpga_bnd_in),
    .fpga_rep_valid(fpga_rep_valid),
    .fpga_rep_link(fpga_rep_link),
    .fpga_rep_domain(fpga_rep_domain),
    .fpga_rep_polarity(fpga_rep_polarity),
    .fpga_rep_time(fpga_rep_time),
    .fpga_rep_bnd(fpga_rep_bnd),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq)
  );

  // clocks
  initial begin
    period_ns = 7.14;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_base = 0;
    forever #(period_ns / 2.0) clk_base = ~clk_base;
  end

  // at 7.14 ns the rising edges of clk_base fall on odd multiples of 10 ps and pclk edges on even ones, so they never meet
  initial begin
    pclk = 0;
    #13.32;
    forever #10 pclk = ~pclk;
  end

  cetu_ref_board board;
  cetu_ref_capture capture;
  cetu_ref_bridge bridge;
  cetu_link_peer peer [4];

  longint cycle;
  int trace_link;
  logic [31:0] status_seen;
  bit exact_credits;
  bit checking;
  logic [31:0] ctrl_value;
  longint ctrl_started;
  bit link_up [4];
  longint up_since [4];
  int reset_low_cycles;

  // configuration as last written
  bit cfg_capture;
  logic [15:0] cfg_domain_en;
  logic [15:0][3:0] cfg_links;

  // fpga model
  int fpga_mode;
  int fpga_gap_min;
  int fpga_gap_max;
  logic [15:0] fpga_domains;
  logic [15:0] fpga_force;
  longint fpga_next;
  longint last_edge;
  logic [15:0] clk_value;
  int edges_captured;

  // apb bus between transfers
  bit apb_noise;
  longint apb_setup_edge;
  logic psel_seen;
  longint pclk_falls;
  bit exact_rule;
  longint ctrl_edge;

  // the toggled link's pins after a clear of its link_en
  int watch_link;
  longint watch_from;
  longint watch_init;
  longint watch_credits[$];
  longint watch_codes[$];
  logic [31:0] watch_code_flits[$];

  // release log
  bit log_releases;
  longint release_cycles[$];

  // flits of no frame forced onto a silent link's rx pins, by cycle
  localparam logic [31:0] PLANTED_FLIT = 32'h0000_0000;
  longint planted[4][$];

  // figures and counters since the last rst_n
  int window_left;
  int window_count;
  int released_base;
  int committed_base [4];
  int sent_base [4];
  int words_base [4];

  // one process steps every model at each clk_base edge
  always @(posedge clk_base) begin
    logic [31:0] data;
    bit valid;
    bit credit;
    rec_t rec;
    int total;

    cycle++;
    board.tick(cycle);

    if (trace_link >= 0 && (tx_valid[trace_link] === 1'b1 || rx_valid[trace_link] === 1'b1 ||
        rx_credit[trace_link] === 1'b1 || tx_credit[trace_link] === 1'b1))
      $display("trace %0d link %0d out %0d %08h credit %0d | in %0d %08h credit %0d | peer state %0d credits %0d",
               cycle, trace_link, tx_valid[trace_link], tx_data[trace_link], rx_credit[trace_link],
               rx_valid[trace_link], rx_data[trace_link], tx_credit[trace_link],
               peer[trace_link].state, peer[trace_link].credits);

    for (int link = 0; link < 4; link++) begin
      peer[link].step(cycle, tx_data[link], tx_valid[link] === 1'b1, rx_credit[link] === 1'b1, data, valid, credit);
      if (planted[link].size() > 0 && planted[link][0] == cycle) begin
        void'(planted[link].pop_front());
        if (valid)
          fail($sformatf("link %0d: flit planted in cycle %0d over one of its peer", link, cycle));
        data = PLANTED_FLIT;
        valid = 1;
      end
      if (valid)
        board.lost_flit(link, cycle);
      rx_data[link] <= data;
      rx_valid[link] <= valid;
      tx_credit[link] <= credit;
    end

    fpga_step();

    if (!rst_n)
      reset_low_cycles++;
    else
      reset_low_cycles = 0;

    // quiet outputs while rst_n is low
    if (reset_low_cycles > 1) begin
      for (int link = 0; link < 4; link++)
        if (tx_valid[link] !== 1'b0 || rx_credit[link] !== 1'b0)
          fail($sformatf("link %0d not quiet in reset", link));
      if (fpga_rep_valid !== 1'b0)
        fail("replay not quiet in reset");
    end

    // nothing leaves a disabled link before its INIT1, at which it joins the rule again
    if (watch_link >= 0 && cycle >= watch_from && rst_n) begin
      if (rx_credit[watch_link] === 1'b1)
        watch_credits.push_back(cycle);
      if (tx_valid[watch_link] === 1'b1 && watch_init < 0) begin
        if (tx_data[watch_link][31:24] !== 8'hC0) begin
          fail($sformatf("link %0d sent %08h at %0d while disabled", watch_link, tx_data[watch_link], cycle));
        end else begin
          watch_init = cycle - 2;
          board.join_at(watch_link, watch_init);
        end
      end
      if (tx_valid[watch_link] === 1'b1 && watch_credits.size() == 0 &&
          (tx_data[watch_link][31:24] === 8'hC0 || tx_data[watch_link][31:24] === 8'hD0)) begin
        watch_codes.push_back(cycle);
        watch_code_flits.push_back(tx_data[watch_link]);
      end
    end

    if (checking && rst_n) begin
      for (int link = 0; link < 4; link++)
        if ($isunknown({tx_valid[link], rx_credit[link]}) || (tx_valid[link] && $isunknown(tx_data[link])))
          fail($sformatf("link %0d drives an unknown", link));
      if ($isunknown(fpga_rep_valid) || (fpga_rep_valid &&
          $isunknown({fpga_rep_link, fpga_rep_domain, fpga_rep_polarity, fpga_rep_time, fpga_rep_bnd})))
        fail("replay drives an unknown");

      if (fpga_rep_valid === 1'b1) begin
        rec.stamp = fpga_rep_time;
        rec.domain = fpga_rep_domain;
        rec.polarity = fpga_rep_polarity;
        rec.bnd = fpga_rep_bnd;
        board.release_record(int'(fpga_rep_link), rec, capture.counter_at(cycle), capture.offset_known);
        if (log_releases)
          release_cycles.push_back(cycle);
      end

      // a record that every other link has let pass for 40 cycles must leave
      if (fpga_rep_valid !== 1'b1 && board.due(cycle, 40, capture.counter_at(cycle), capture.offset_known))
        fail($sformatf("merge idle at cycle %0d with a record due (held %0d %0d %0d %0d)", cycle,
                       board.held(0), board.held(1), board.held(2), board.held(3)));

      if (window_left > 0) begin
        window_left--;
        window_count += (fpga_rep_valid === 1'b1);
      end

      // credits held by a peer can never exceed the entries the design has free
      for (int link = 0; link < 4; link++) begin
        if (peer[link].state != RUN)
          continue;
        total = peer[link].credits + peer[link].credit_pulses_in_flight() + peer[link].sent.size() + board.held(link);
        if (total > QUEUE_ENTRIES + 6)
          fail($sformatf("link %0d: %0d credits, %0d pulses, %0d in flight, %0d held exceed the queue", link,
                         peer[link].credits, peer[link].credit_pulses_in_flight(), peer[link].sent.size(), board.held(link)));
      end
    end
  end

  // a link takes a record at the latency bound when it is up, carries no other record and has credit, and
  // all 256 credits when the record needs a clean start
  function automatic bit link_free(int link, logic [39:0] stamp);
    return link_up[link] && cycle - up_since[link] > 300 && capture.outstanding(link) == 0 &&
           peer[link].design_credits >= 2 && (!peer[link].needs_clean(stamp) || peer[link].holds_all(cycle));
  endfunction

  // order select waits for every framer of the record's mask, and only a link disabled a while ago is sure
  // to show ready with a record of its own waiting
  function automatic bit mask_free(int link, logic [3:0] mask, logic [39:0] stamp);
    if (!link_free(link, stamp))
      return 0;
    for (int other = 0; other < 4; other++)
      if (other != link && mask[other] && !link_free(other, stamp) &&
          (ctrl_value[4 + other] || cycle - ctrl_started <= 60))
        return 0;
    return 1;
  endfunction

  // a link in RUN that waits for its grant holds every record of its domains at order select
  function automatic bit mask_waits(logic [3:0] mask);
    for (int link = 0; link < 4; link++)
      if (mask[link] && ctrl_value[4 + link] && (!link_up[link] || cycle - up_since[link] < 400 || !granted(link)))
        return 1;
    return 0;
  endfunction

  function automatic void fpga_step();
    logic [15:0] toggles;
    logic [31:0] bnd;
    edge_t item;
    bit lone;
    int domain;

    toggles = 16'h0;
    if (fpga_force != 0) begin
      toggles = fpga_force;
      fpga_force = 16'h0;
    end else if (fpga_mode == 1 && cycle >= fpga_next) begin
      do
        domain = $urandom_range(15);
      while (!fpga_domains[domain]);
      toggles[domain] = 1'b1;
      fpga_next = cycle + longint'($urandom_range(fpga_gap_max, fpga_gap_min));
    end

    // the boundary word moves between edges too, so a record must carry the one of its own cycle
    if (toggles == 0) begin
      if (fpga_mode != 0)
        fpga_bnd_in <= $urandom();
      return;
    end

    bnd = $urandom();
    lone = $countones(toggles) == 1 && cycle - last_edge > 16;
    last_edge = cycle;
    item.edge0 = cycle + 1;
    item.bnd = bnd;
    for (int index = 0; index < 16; index++) begin
      if (!toggles[index])
        continue;
      item.domain = 4'(index);
      item.polarity = ~clk_value[index];
      if (!(cfg_capture && cfg_domain_en[index] && cfg_links[index] != 0))
        continue;
      edges_captured++;
      item.droppable = mask_waits(cfg_links[index]);
      for (int link = 0; link < 4; link++) begin
        if (!cfg_links[index][link])
          continue;
        item.uncontended = lone && mask_free(link, cfg_links[index], capture.counter_at(item.edge0));
        capture.add(link, item);
      end
    end
    clk_value = clk_value ^ toggles;
    fpga_clk_in <= clk_value;
    fpga_bnd_in <= bnd;
  endfunction

  // apb master in pclk
  // between transfers the master drives any address, data and direction, as APB allows. most addresses
  // hit a read-write register, so that a stray write would show.
  function automatic logic [11:0] noise_address();
    case ($urandom_range(7))
      0: return REG_STAMP_PRESET_LO;
      1: return REG_STAMP_PRESET_HI;
      2: return REG_IRQ_ENABLE;
      3: return REG_DOMAIN_LINKS_LO;
      4: return REG_DOMAIN_LINKS_HI;
      5: return link_reg($urandom_range(3), LINK_DELAY);
      default: return 12'($urandom());
    endcase
  endfunction

  // falling edges of pclk, and the setup edge of the last transfer that followed an idle bus, read half a
  // period after the edge because the master's bus assignments act at once in some simulators
  always @(negedge pclk) begin
    pclk_falls++;
    if (apb_psel === 1'b1 && apb_penable !== 1'b1 && psel_seen !== 1'b1)
      apb_setup_edge = pclk_falls - 1;
    psel_seen = apb_psel;
  end

  // index of the last rising edge of pclk, the first being 0
  function automatic longint pclk_last();
    return pclk_falls + longint'(pclk === 1'b1) - 1;
  endfunction

  always @(negedge pclk)
    if (apb_noise && apb_psel !== 1'b1) begin
      apb_paddr = noise_address();
      apb_pwdata = $urandom();
      apb_pwrite = 1'($urandom_range(1));
    end

  // a master in reset leaves the bus at once
  always @(negedge presetn)
    if (apb_noise) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_paddr = noise_address();
      apb_pwdata = $urandom();
      apb_pwrite = 1'($urandom_range(1));
    end

  function automatic void ctrl_written(bit write, logic [11:0] addr, logic [31:0] wdata);
    if (write && addr == REG_CTRL)
      for (int link = 0; link < 4; link++)
        if (!wdata[4 + link])
          peer[link].grant_stop();
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waited;
    @(posedge pclk);
    ctrl_written(write, addr, wdata);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && presetn && waited < 3000);
    rdata = apb_prdata;
    error = apb_pslverr === 1'b1;
    if (!presetn)
      error = 1;
    else if (waited >= 3000)
      fail($sformatf("apb access to %03h never completed", addr));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // back-to-back transfers keep psel high between them
  task automatic apb_burst(input bit write [], input logic [11:0] addr [], input logic [31:0] wdata [],
                           output logic [31:0] rdata [], output bit error []);
    int waited;
    rdata = new[addr.size()];
    error = new[addr.size()];
    @(posedge pclk);
    foreach (addr[index]) begin
      ctrl_written(write[index], addr[index], wdata[index]);
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= write[index];
      apb_paddr <= addr[index];
      apb_pwdata <= wdata[index];
      @(posedge pclk);
      apb_penable <= 1'b1;
      waited = 0;
      do begin
        @(posedge pclk);
        waited++;
      end while (apb_pready !== 1'b1 && waited < 3000);
      rdata[index] = apb_prdata;
      error[index] = apb_pslverr === 1'b1;
      if (waited >= 3000)
        fail($sformatf("apb access to %03h never completed", addr[index]));
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    apb_access(1, addr, value, rdata, error);
    if (error)
      fail($sformatf("write %08h to %03h gave pslverr", value, addr));
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] value);
    bit error;
    apb_access(0, addr, 32'h0, value, error);
    if (error)
      fail($sformatf("read of %03h gave pslverr", addr));
  endtask

  task automatic check_reg(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] value;
    read_reg(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", addr, value, expected, mask));
  endtask

  task automatic check_full(logic [11:0] addr, logic [31:0] expected);
    check_reg(addr, expected, 32'hFFFF_FFFF);
  endtask

  task automatic wait_base(int count);
    repeat (count) @(negedge clk_base);
  endtask

  function automatic logic [39:0] stamp_now();
    if (capture.offset_known)
      return capture.counter_at(cycle);
    return 40'(cycle) + capture.approx;
  endfunction

  // reset and configuration
  task automatic start();
    // both resets fall at 1 ps, so that flops with an asynchronous reset are
    // cleared from any start state before the first clock edge
    rst_n = 1'b1;
    presetn = 1'b1;
    #0.001;
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    fpga_clk_in = 16'h0;
    fpga_bnd_in = 32'h0;
    clk_value = 16'h0;
    for (int link = 0; link < 4; link++) begin
      rx_data[link] = 32'h0;
      rx_valid[link] = 1'b0;
      tx_credit[link] = 1'b0;
    end
    wait_base(12);
    @(negedge pclk);
    presetn = 1'b1;
    wait_base(1);
    rst_n = 1'b1;
    capture.set_approx(-40'(cycle + 2));
    wait_base(4);
    checking = 1;
    configure_defaults();
    check_id();
  endtask

  // the low nibble of ID gives CAPTURE_DEPTH
  task automatic check_id();
    logic [31:0] value;
    read_reg(REG_ID, value);
    if (value != id_value(int'(value[3:0])) || value[3:0] < 1 || value[3:0] > 3)
      fail($sformatf("ID reads %08h, expected %08h", value, id_value(int'(value[3:0]))));
  endtask

  function automatic void configure_defaults();
    cfg_capture = 0;
    cfg_domain_en = 16'hFFFF;
    cfg_links = '1;
    ctrl_value = 32'h0;
    released_base = board.released_total;
    for (int link = 0; link < 4; link++) begin
      committed_base[link] = board.committed_total[link];
      sent_base[link] = peer[link].records_rx;
      words_base[link] = peer[link].edge_words;
    end
  endfunction

  task automatic set_links(logic [31:0] low, logic [31:0] high);
    write_reg(REG_DOMAIN_LINKS_LO, low);
    write_reg(REG_DOMAIN_LINKS_HI, high);
    cfg_links = {high, low};
    wait_base(8);
  endtask

  // the merge takes link_en and replay_en one edge after the performing edge, which comes before pready, and a
  // release decided just before it still takes four cycles to reach the pins. until the bridge is timed the
  // model changes its rule 8 cycles after the transfer and checks neither rule in between. once it is, the
  // write starts on a pclk edge whose performing edge is known, and the rule changes exactly there.
  task automatic write_ctrl(logic [31:0] value);
    longint setup;
    ctrl_started = cycle;
    // the access starts at the next pclk edge
    setup = pclk_last() + 1;
    ctrl_edge = exact_rule ? bridge.performing(setup, 1) : -1;
    board.ctrl_opens(ctrl_value, value, ctrl_edge);
    write_reg(REG_CTRL, value);
    board.ctrl_closes(ctrl_value, value, exact_rule && apb_setup_edge != setup ? -2 : ctrl_edge, cycle);
    ctrl_value = value & 32'hF3;
  endtask

  task automatic set_ctrl(bit capture_en, bit replay_en, logic [3:0] links);
    write_ctrl({24'h0, links, 2'b00, replay_en, capture_en});
    wait_base(6);
    cfg_capture = capture_en;
  endtask

  task automatic preset_counter(logic [39:0] value);
    write_reg(REG_STAMP_PRESET_LO, value[31:0]);
    write_reg(REG_STAMP_PRESET_HI, {24'h0, value[39:32]});
    counter_moving(1);
    write_reg(REG_STAMP_CMD, 32'h1);
    capture.set_approx(value - 40'(cycle));
    counter_moved();
  endtask

  task automatic bring_up(logic [3:0] links);
    enable_links(links, {24'h0, links, 4'h3});
  endtask

  // LINK_DELAY and CTRL, then the peers' init, and every link in links in RUN
  task automatic enable_links(logic [3:0] links, logic [31:0] ctrl);
    int entries [4];
    logic [31:0] status;
    for (int link = 0; link < 4; link++) begin
      entries[link] = peer[link].run_entries;
      if (links[link])
        write_reg(link_reg(link, LINK_DELAY), peer[link].delay);
    end
    write_ctrl(ctrl);
    wait_base(6);
    cfg_capture = ctrl[0];
    @(negedge clk_base);
    for (int link = 0; link < 4; link++)
      if (links[link])
        peer[link].enable();
    wait_rerun(links, entries, 3000);
    for (int link = 0; link < 4; link++)
      if (links[link])
        capture.lenient[link] = 1;
    wait_grants(links, 800);
    for (int link = 0; link < 4; link++) begin
      if (!links[link])
        continue;
      read_reg(link_reg(link, LINK_STATUS), status);
      if (status[1:0] != 2'd3)
        fail($sformatf("link %0d status %08h after init", link, status));
      link_up[link] = 1;
      up_since[link] = cycle;
      capture.flush(link);
      capture.active[link] = 1;
      capture.lenient[link] = 0;
    end
  endtask

  task automatic traffic(int percent);
    for (int link = 0; link < 4; link++) begin
      peer[link].auto_generate = percent > 0;
      peer[link].generate_percent = percent;
      peer[link].floor_follows = 1;
    end
  endtask

  task automatic fpga_sparse(logic [15:0] domains, int gap_min, int gap_max);
    fpga_domains = domains;
    fpga_gap_min = gap_min;
    fpga_gap_max = gap_max;
    fpga_next = cycle + 4;
    fpga_mode = 1;
  endtask

  task automatic fpga_quiet();
    fpga_mode = 0;
    wait_base(40);
  endtask

  // a link taken down by the design on purpose loses the records on its way
  task automatic links_down(logic [3:0] links);
    for (int link = 0; link < 4; link++) begin
      if (!links[link])
        continue;
      link_up[link] = 0;
      capture.active[link] = 0;
      capture.lenient[link] = 1;
      capture.flush(link);
      peer[link].link_down();
    end
  endtask

  // a peer restart cuts only the frame being sent, and frames already on the wire still commit
  task automatic restart_peer(int link);
    link_up[link] = 0;
    capture.active[link] = 0;
    capture.lenient[link] = 1;
    capture.flush(link);
    peer[link].restart();
  endtask

  // hold the peer's frames and bounds until the last one sent has reached the design
  task automatic hold_peer(int link);
    peer[link].hold_tx = 1;
    peer[link].hold_bounds = 1;
    for (int waited = 0; waited < 100 && peer[link].tx_flits.size() > 0; waited++)
      wait_base(1);
    wait_base(peer[link].delay + 2);
  endtask

  // a software re-init while the peer keeps sending, whose frames the design takes up to the point that
  // its first INIT1 gives
  task automatic reinit_live(int link);
    link_up[link] = 0;
    capture.active[link] = 0;
    capture.lenient[link] = 1;
    capture.flush(link);
    peer[link].reinit_coming();
    write_ctrl(ctrl_value | (32'h100 << link));
  endtask

  task automatic link_back(int link);
    link_up[link] = 1;
    up_since[link] = cycle;
    capture.active[link] = 1;
    settle_capture(4'(1 << link));
  endtask

  // both grants are waited for, as far as the queues at either end allow, since neither end grants while its
  // queue holds records of the earlier stay
  function automatic bit granted(int link);
    return peer[link].state == RUN && !peer[link].grant_wait && peer[link].grant_count == 0 &&
           cycle >= peer[link].last_grant + peer[link].delay + 4 &&
           peer[link].credits + peer[link].credit_pulses_in_flight() + peer[link].sent.size() + board.held(link) >= QUEUE_ENTRIES;
  endfunction

  task automatic wait_grants(logic [3:0] links, int limit);
    bit done;
    for (int waited = 0; waited < limit; waited += 5) begin
      done = 1;
      for (int link = 0; link < 4; link++)
        if (links[link] && !granted(link))
          done = 0;
      if (done)
        break;
      wait_base(5);
    end
  endtask

  // the design can enter RUN up to a round trip after its peer and drops what it captures until then, and
  // what it captures before the grant waits in the framer and the capture queues
  task automatic settle_capture(logic [3:0] links);
    int round_trip;
    round_trip = 0;
    for (int link = 0; link < 4; link++) begin
      if (!links[link])
        continue;
      capture.flush(link);
      capture.active[link] = 1;
      capture.lenient[link] = 1;
      if (2 * (peer[link].delay - 1) > round_trip)
        round_trip = 2 * (peer[link].delay - 1);
    end
    wait_base(60 + round_trip);
    wait_grants(links, 1000);
    wait_base(120);
    for (int link = 0; link < 4; link++)
      if (links[link])
        capture.lenient[link] = 0;
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      if (board.held_total() == 0 && capture.outstanding(0) + capture.outstanding(1) +
          capture.outstanding(2) + capture.outstanding(3) == 0 &&
          peer[0].pending.size() + peer[1].pending.size() + peer[2].pending.size() + peer[3].pending.size() == 0)
        break;
      wait_base(10);
      waited += 10;
    end
    if (waited >= limit)
      fail($sformatf("not drained: held %0d %0d %0d %0d, capture owed %0d %0d %0d %0d",
                     board.held(0), board.held(1), board.held(2), board.held(3),
                     capture.outstanding(0), capture.outstanding(1), capture.outstanding(2), capture.outstanding(3)));
  endtask

  task automatic finish_run();
    logic [31:0] value;

    fpga_quiet();
    for (int link = 0; link < 4; link++) begin
      peer[link].auto_generate = 0;
      peer[link].floor_follows = 1;
      peer[link].hold_tx = 0;
      peer[link].withhold = 0;
      peer[link].drain_percent = 100;
    end
    wait_drained(6000);
    wait_base(400);

    for (int link = 0; link < 4; link++) begin
      if (!link_up[link] || peer[link].state != RUN)
        continue;
      if (peer[link].credits + peer[link].credit_pulses_in_flight() != QUEUE_ENTRIES)
        fail($sformatf("link %0d peer holds %0d credits when idle", link, peer[link].credits));
      for (int index = 0; index < 10; index++) begin
        if (peer[link].grant_count == 0)
          break;
        wait_base(100);
      end
      read_reg(link_reg(link, LINK_CREDITS), value);
      if (value > 32'(peer[link].design_credits) || (exact_credits && value != 32'(peer[link].design_credits)))
        fail($sformatf("link %0d LINK_CREDITS %0d, peer granted %0d unused", link, value, peer[link].design_credits));
      read_reg(link_reg(link, LINK_TX_RECORDS), value);
      // records of a frame cut by a restart count as sent but never arrive
      if (value < 32'(peer[link].records_rx - sent_base[link]) ||
          (peer[link].run_entries == 1 && value != 32'(peer[link].records_rx - sent_base[link])))
        fail($sformatf("link %0d LINK_TX_RECORDS %0d, peer received %0d", link, value, peer[link].records_rx - sent_base[link]));
      if (!peer[link].words_unsure && value != 32'(peer[link].edge_words - words_base[link]))
        fail($sformatf("link %0d LINK_TX_RECORDS %0d, %0d edge words at its tx pins", link, value,
                       peer[link].edge_words - words_base[link]));
      read_reg(link_reg(link, LINK_RX_RECORDS), value);
      if (value != 32'(board.committed_total[link] - committed_base[link]))
        fail($sformatf("link %0d LINK_RX_RECORDS %0d, committed %0d", link, value, board.committed_total[link] - committed_base[link]));
    end
    read_reg(REG_RELEASED, value);
    if (value != 32'(board.released_total - released_base))
      fail($sformatf("RELEASED %0d, replayed %0d", value, board.released_total - released_base));
    read_reg(REG_OVERFLOW, value);
    for (int domain = 0; domain < 16; domain++)
      if (capture.shared_drops[domain] > 0 && !value[domain])
        fail($sformatf("domain %0d lost %0d edges behind a link's grant without OVERFLOW", domain, capture.shared_drops[domain]));

    for (int link = 0; link < 4; link++)
      if (peer[link].kept_entering + peer[link].kept_sending > 0)
        $display("link %0d: INIT2 checked after %0d codes kept as INIT1 was entered, %0d as it was sent", link,
                 peer[link].kept_entering, peer[link].kept_sending);
    for (int link = 0; link < 4; link++)
      if (peer[link].cuts > 0)
        $display("link %0d: %0d re-inits under traffic, %0d records dropped, tails at the last cycle taken %0d, at the first cycle dropped %0d",
                 link, peer[link].cuts, peer[link].cut_records, peer[link].cut_last_kept, peer[link].cut_first_dropped);
    if (capture.measured > 0)
      $display("FIGURE capture_latency_cycles %0d", capture.max_latency);
    $display("run %s: %0d cycles, %0d released, %0d captured edges, %0d latencies measured",
             test, cycle, board.released_total, edges_captured, capture.measured);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  function automatic void directed();
    for (int link = 0; link < 4; link++) begin
      peer[link].auto_generate = 0;
      peer[link].floor_follows = 0;
    end
  endfunction

  task automatic align_peers(logic [39:0] shift);
    @(negedge clk_base);
    for (int link = 0; link < 4; link++)
      peer[link].set_counter(stamp_now() + shift);
  endtask

  task automatic push(int link, logic [39:0] stamp);
    peer[link].push(stamp, 4'($urandom_range(15)), 1'($urandom_range(1)), $urandom());
  endtask

  // a one-record frame whose boundary word equals the tail the frame would have there
  task automatic push_tail_lookalike(int link, logic [39:0] stamp);
    logic [3:0] domain;
    logic polarity;
    logic [15:0] crc;
    domain = 4'($urandom_range(15));
    polarity = 1'($urandom_range(1));
    if (peer[link].pending.size() != 0)
      fail($sformatf("link %0d peer has records waiting, so the frame would not hold one record", link));
    crc = crc_flit(16'hFFFF, {4'hA, 4'd1, 11'b0, stamp[39:27]});
    crc = crc_flit(crc, {polarity, domain, stamp[26:0]});
    peer[link].push(stamp, domain, polarity, {16'h0, crc_half(crc, 16'h0)});
  endtask

  task automatic check_horizon(int link, logic [39:0] expected, string where);
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] status;
    read_reg(link_reg(link, LINK_HORIZON_LO), low);
    read_reg(link_reg(link, LINK_HORIZON_HI), high);
    read_reg(link_reg(link, LINK_STATUS), status);
    if (!status[8] || {high[7:0], low} != expected)
      fail($sformatf("%s: link %0d horizon %02h%08h valid %0d, expected %010h", where, link, high[7:0], low,
                     status[8], expected));
  endtask

  task automatic check_rx_records(int link, string where);
    logic [31:0] value;
    read_reg(link_reg(link, LINK_RX_RECORDS), value);
    if (value != 32'(board.committed_total[link] - committed_base[link]))
      fail($sformatf("%s: link %0d LINK_RX_RECORDS %0d, committed %0d", where, link, value,
                     board.committed_total[link] - committed_base[link]));
  endtask

  task automatic expect_held(int link, int count, string where);
    if (board.held(link) != count)
      fail($sformatf("%s: link %0d holds %0d records, expected %0d", where, link, board.held(link), count));
  endtask

  task automatic wait_held(int link, int count, int limit);
    for (int waited = 0; waited < limit && board.held(link) != count; waited += 5)
      wait_base(5);
  endtask

  task automatic force_edges(logic [15:0] domains);
    @(negedge clk_base);
    fpga_force = domains;
  endtask

  // bounds and record order restart when software moves the counter
  task automatic counter_moving(bit moving);
    for (int link = 0; link < 4; link++)
      peer[link].counter_moving = moving;
  endtask

  task automatic counter_moved();
    wait_base(100);
    counter_moving(0);
  endtask

  task automatic wait_rerun(logic [3:0] links, int entries [4], int limit);
    bit done;
    for (int waited = 0; waited < limit; waited += 10) begin
      done = 1;
      for (int link = 0; link < 4; link++)
        if (links[link] && (peer[link].state != RUN || peer[link].run_entries <= entries[link]))
          done = 0;
      if (done)
        break;
      wait_base(10);
    end
    for (int link = 0; link < 4; link++)
      if (links[link] && peer[link].run_entries <= entries[link])
        fail($sformatf("link %0d did not come back to RUN", link));
  endtask

  task automatic test_workload();
    int steady_run;
    align_peers(0);
    bring_up(4'hF);
    traffic(100);
    fpga_sparse(16'hFFFF, 20, 40);

    steady_run = 0;
    for (int waited = 0; waited < 6000 && steady_run < 100; waited++) begin
      wait_base(1);
      steady_run = board.steady(cycle, 40, 8) ? steady_run + 1 : 0;
    end
    if (steady_run < 100)
      fail("workload never reached steady state");

    window_count = 0;
    window_left = 1000;
    wait_base(1002);
    $display("FIGURE release_per_kcycle %0d", window_count);
    if (window_count != 1000)
      fail($sformatf("released %0d records in 1000 steady cycles", window_count));
    wait_base(1000);
  endtask

  task automatic test_capture();
    int skipped;
    align_peers(0);
    bring_up(4'hF);
    traffic(0);

    // lone edges while every link streams lower bounds
    fpga_sparse(16'hFFFF, 17, 45);
    wait_base(4000);
    fpga_quiet();

    // all sixteen lines in one cycle, then one per cycle
    force_edges(16'hFFFF);
    wait_base(200);
    for (int domain = 0; domain < 16; domain++)
      force_edges(16'h1 << domain);
    wait_base(200);
    for (int round = 0; round < 8; round++) begin
      force_edges(16'(round * 16'h1111 + 16'h8421));
      force_edges(~16'(round * 16'h1111 + 16'h8421));
      wait_base(120);
    end

    // domain 5 alone on link 3 behind five domains of link 0
    set_links(32'h1181_1111, 32'h1111_1111);
    force_edges(16'h003F);
    wait_base(150);
    force_edges(16'h001F);
    force_edges(16'h0020);
    wait_base(150);

    // bursts on link 0 can overflow a domain queue, which must then be flagged
    capture.lenient[0] = 1;
    for (int round = 0; round < 12; round++) begin
      force_edges(16'($urandom_range(31)) | 16'h0001);
      repeat (round % 4)
        force_edges(16'($urandom_range(31)));
      force_edges(16'h0020);
      wait_base(100);
    end
    check_overflow(skipped);
    capture.lenient[0] = 0;
    set_links(32'hFFFF_FFFF, 32'hFFFF_FFFF);
  endtask

  task automatic test_order();
    logic [39:0] base;
    logic [39:0] mark;
    int entries [4];

    align_peers(0);
    bring_up(4'hF);
    directed();
    base = stamp_now() + 100;

    // committed records behind an empty link's horizon (R1)
    peer[0].raise_floor(base + 1500);
    peer[3].raise_floor(base + 1500);
    peer[1].raise_floor(base + 100);
    peer[2].raise_floor(base);
    wait_base(60);
    push(2, base + 995);
    wait_base(80);
    expect_held(2, 1, "R1 995 behind horizon 100");
    push(1, base + 990);
    push(1, base + 1000);
    peer[1].raise_floor(base + 1010);
    wait_base(100);
    expect_held(1, 1, "R1 1000 behind link 2");
    expect_held(2, 0, "R1 995 after 990");
    peer[2].raise_floor(base + 2000);
    wait_base(80);
    expect_held(1, 0, "R1 1000 last");

    // equal stamps on links 0 and 1, both arrival orders (R2)
    mark = base + 3000;
    peer[2].raise_floor(mark + 1000);
    peer[3].raise_floor(mark + 1000);
    peer[0].raise_floor(mark - 10);
    peer[1].raise_floor(mark - 10);
    push(1, mark);
    peer[0].raise_floor(mark);
    wait_base(100);
    expect_held(1, 1, "R2 link 1 waits for link 0 at equal stamp");
    push(0, mark);
    wait_base(100);
    expect_held(0, 0, "R2 link 0 record first");
    expect_held(1, 1, "R2 link 1 waits for link 0 horizon past the stamp");
    peer[0].raise_floor(mark + 1);
    wait_base(80);
    expect_held(1, 0, "R2 link 1 released");

    mark = mark + 100;
    peer[1].raise_floor(mark);
    push(0, mark);
    wait_base(100);
    expect_held(0, 0, "R2 link 0 released against equal horizon of link 1");
    push(1, mark);
    wait_base(100);
    expect_held(1, 1, "R2 link 1 held by equal horizon of link 0");
    peer[0].raise_floor(mark + 1);
    wait_base(80);
    expect_held(1, 0, "R2 link 1 released at last");

    // a horizon set by a commit, and a lower link's head held behind it (R4)
    mark = base + 5000;
    peer[0].raise_floor(mark + 1000);
    peer[3].raise_floor(mark + 1000);
    peer[1].raise_floor(mark + 30);
    peer[2].hold_bounds = 1;
    wait_base(60);
    push(2, mark + 20);
    wait_base(80);
    expect_held(2, 0, "R4 link 2 released below link 1 horizon");
    check_horizon(2, mark + 20, "R4 horizon from a commit");
    push(1, mark + 50);
    wait_base(100);
    expect_held(1, 1, "R4 link 1 behind link 2 horizon from a commit");
    peer[2].hold_bounds = 0;
    peer[2].raise_floor(mark + 100);
    wait_base(80);
    expect_held(1, 0, "R4 link 1 released after link 2 bound");

    // a boundary word that reads as a good tail is still frame data
    for (int link = 1; link < 4; link++)
      peer[link].raise_floor(mark + 2000);
    wait_base(40);
    push_tail_lookalike(0, mark + 1010);
    peer[0].raise_floor(mark + 1020);
    wait_base(100);
    expect_held(0, 0, "record with a tail as boundary word");
    check_rx_records(0, "record with a tail as boundary word");

    // a head waits for the bound of every higher empty link
    mark = base + 7000;
    for (int low = 0; low < 3; low++)
      for (int high = low + 1; high < 4; high++) begin
        mark = mark + 200;
        for (int link = 0; link < 4; link++)
          if (link != low && link != high)
            peer[link].raise_floor(mark + 150);
        peer[high].raise_floor(mark + 20);
        wait_base(60);
        push(low, mark + 50);
        wait_base(100);
        expect_held(low, 1, $sformatf("head of link %0d behind the horizon of link %0d", low, high));
        peer[high].raise_floor(mark + 100);
        wait_base(80);
        expect_held(low, 0, $sformatf("head of link %0d after the bound of link %0d", low, high));
      end

    // a head that fills from empty while another link wins (R3)
    for (int offset = 0; offset < 12; offset++) begin
      mark = base + 10000 + 200 * offset;
      peer[0].raise_floor(mark + 150);
      peer[3].raise_floor(mark + 150);
      peer[1].raise_floor(mark + 21);
      set_ctrl(1, 0, 4'hF);
      for (int index = 0; index <= 30; index++)
        if (index != 21)
          push(2, mark + 40'(index));
      wait_held(2, 30, 300);
      set_ctrl(1, 1, 4'hF);
      wait_base(offset);
      push(1, mark + 21);
      peer[1].raise_floor(mark + 100);
      peer[2].raise_floor(mark + 100);
      wait_base(120);
      expect_held(1, 0, "R3 late head");
      expect_held(2, 0, "R3 winning link");
    end

    // order bits after another link wins: heads 10 and 20, next 30 and 25
    mark = base + 20000;
    set_ctrl(1, 0, 4'hF);
    peer[2].raise_floor(mark + 1000);
    peer[3].raise_floor(mark + 1000);
    push(0, mark + 10);
    push(0, mark + 30);
    push(1, mark + 20);
    push(1, mark + 25);
    peer[0].raise_floor(mark + 40);
    peer[1].raise_floor(mark + 40);
    wait_held(0, 2, 200);
    wait_held(1, 2, 200);
    wait_base(20);
    release_cycles.delete();
    log_releases = 1;
    set_ctrl(1, 1, 4'hF);
    wait_base(80);
    log_releases = 0;
    expect_held(0, 0, "stale order bits link 0");
    expect_held(1, 0, "stale order bits link 1");
    expect_back_to_back(4, "heads 10 and 20, next 30 and 25");
    for (int link = 0; link < 4; link++)
      peer[link].raise_floor(mark + 2000);
    wait_base(100);

    // one link wins twice, another once, then the first again, for every pair of links
    mark = mark + 2100;
    for (int first = 0; first < 4; first++)
      for (int second = 0; second < 4; second++)
        if (first != second) begin
          mark = mark + 300;
          set_ctrl(1, 0, 4'hF);
          for (int index = 0; index < 2; index++)
            peer[first].push(mark + 40'(10 + index), 4'(index), 1'b1, $urandom());
          peer[first].push(mark + 200, 4'h2, 1'b0, $urandom());
          peer[first].push(mark + 201, 4'h3, 1'b0, $urandom());
          peer[second].push(mark + 100, 4'h0, 1'b1, $urandom());
          peer[second].push(mark + 202, 4'h0, 1'b1, $urandom());
          for (int link = 0; link < 4; link++)
            peer[link].raise_floor(mark + 250);
          wait_held(first, 4, 200);
          wait_held(second, 2, 200);
          wait_base(40);
          release_cycles.delete();
          log_releases = 1;
          set_ctrl(1, 1, 4'hF);
          wait_base(60);
          log_releases = 0;
          expect_held(first, 0, "two wins, one loss, then more wins");
          expect_held(second, 0, "two wins, one loss, then more wins");
          expect_back_to_back(6, "two wins, one loss, then more wins");
        end

    // one link's second record and another link's first reach the merge together
    mark = mark + 1000;
    for (int first = 0; first < 4; first++)
      for (int second = 0; second < 4; second++)
        for (int offset = 0; offset < 8; offset++)
          if (first != second) begin
            mark = mark + 100;
            set_ctrl(1, 0, 4'hF);
            for (int link = 0; link < 4; link++)
              if (link != first && link != second)
                peer[link].raise_floor(mark + 90);
            peer[first].push(mark + 10, 4'h0, 1'b1, $urandom());
            peer[first].push(mark + 30, 4'h0, 1'b0, $urandom());
            wait_base(offset);
            peer[second].push(mark + 20, 4'h1, 1'b1, $urandom());
            peer[first].raise_floor(mark + 90);
            peer[second].raise_floor(mark + 90);
            wait_held(first, 2, 200);
            wait_held(second, 1, 200);
            wait_base(30);
            set_ctrl(1, 1, 4'hF);
            wait_base(40);
            expect_held(first, 0, "records reaching the merge together");
            expect_held(second, 0, "records reaching the merge together");
          end

    // equal and close stamps on two to four links, released in one run
    mark = mark + 2100;
    for (int round = 0; round < 120; round++)
      merge_round(mark + 40'(200 * round), round);
    mark = mark + 40'(200 * 120);
    for (int link = 0; link < 4; link++)
      peer[link].raise_floor(mark);
    wait_base(100);

    // a record is released only after the tail of its frame
    for (int count = 1; count <= 8; count++) begin
      mark = mark + 100;
      for (int link = 1; link < 4; link++)
        peer[link].raise_floor(mark + 1000);
      peer[0].raise_floor(mark);
      wait_base(40);
      for (int index = 0; index < count; index++)
        push(0, mark + 40'(index));
      wait_base(80);
      expect_held(0, 0, $sformatf("frame of %0d records", count));
    end

    // one-record frames back to back, each tail right behind its record
    mark = mark + 1100;
    for (int link = 1; link < 4; link++)
      peer[link].raise_floor(mark + 1000);
    peer[0].raise_floor(mark);
    wait_base(40);
    for (int index = 0; index < 24; index++) begin
      push(0, mark + 40'(2 * index));
      wait_base(4);
    end
    wait_base(80);
    expect_held(0, 0, "one-record frames");
    for (int link = 0; link < 4; link++)
      peer[link].raise_floor(mark + 2000);
    wait_base(100);

    // a horizon from before an init never counts again
    mark = mark + 3000;
    for (int link = 0; link < 4; link++)
      peer[link].raise_floor(link == 0 ? mark : mark + 100);
    wait_base(60);
    entries[1] = peer[1].run_entries;
    peer[1].hold_bounds = 1;
    links_down(4'h2);
    write_ctrl(32'h0000_02F3);
    wait_rerun(4'h2, entries, 2000);
    push(0, mark + 10);
    peer[0].raise_floor(mark + 20);
    wait_base(100);
    expect_held(0, 1, "record behind a link with no bound since its init");
    peer[1].hold_bounds = 0;
    wait_base(80);
    expect_held(0, 0, "record after the first bound");
    link_up[1] = 1;
    up_since[1] = cycle;
    settle_capture(4'h2);
  endtask

  task automatic expect_back_to_back(int count, string where);
    if (release_cycles.size() != count)
      fail($sformatf("%s: %0d releases, expected %0d", where, release_cycles.size(), count));
    else if (release_cycles[count-1] - release_cycles[0] != count - 1)
      fail($sformatf("%s: %0d releases took %0d cycles", where, count, release_cycles[count-1] - release_cycles[0] + 1));
  endtask

  // queues built up with replay off, then released in (stamp, link) order
  task automatic merge_round(logic [39:0] mark, int round);
    logic [3:0] links;
    logic [39:0] stamp;
    int count [4];
    int total;

    do
      links = 4'($urandom_range(15));
    while ($countones(links) < 2);
    if (round < 4)
      links = 4'hF;
    set_ctrl(1, 0, 4'hF);
    total = 0;
    for (int link = 0; link < 4; link++) begin
      count[link] = 0;
      if (!links[link])
        continue;
      count[link] = $urandom_range(1, 10);
      stamp = mark + 40'($urandom_range(3));
      for (int index = 0; index < count[link]; index++) begin
        peer[link].push(stamp, 4'(index), 1'($urandom_range(1)), $urandom());
        stamp = stamp + 40'($urandom_range(3));
      end
      total += count[link];
    end
    for (int link = 0; link < 4; link++)
      peer[link].raise_floor(mark + 100);
    for (int link = 0; link < 4; link++)
      wait_held(link, count[link], 200);
    wait_base(40);
    release_cycles.delete();
    log_releases = 1;
    set_ctrl(1, 1, 4'hF);
    wait_base(70);
    log_releases = 0;
    for (int link = 0; link < 4; link++)
      expect_held(link, 0, $sformatf("merge round %0d", round));
    expect_back_to_back(total, $sformatf("merge round %0d", round));
  endtask

  // records only from the peers of links in the rule, the others silent
  task automatic member_traffic(logic [3:0] links);
    for (int link = 0; link < 4; link++) begin
      peer[link].auto_generate = links[link];
      peer[link].generate_percent = 100;
      peer[link].floor_follows = 1;
    end
  endtask

  // one more link while the others run and the FPGA edges, so the link may send records before the bench
  // watches it
  task automatic join_link(int link);
    capture.lenient[link] = 1;
    enable_links(4'(1 << link), ctrl_value | (32'h10 << link));
    settle_capture(4'(1 << link));
  endtask

  // the domains go to these links only, with the fpga quiet around the write
  task automatic route_domains(logic [3:0] links);
    bit sparse;
    sparse = fpga_mode == 1;
    fpga_quiet();
    set_links({8{links}}, {8{links}});
    if (sparse)
      fpga_sparse(fpga_domains, fpga_gap_min, fpga_gap_max);
  endtask

  task automatic clear_dropped(int link);
    write_reg(link_reg(link, LINK_STATUS), 32'h10);
    board.dropped_cleared(link);
  endtask

  // rx_lost of the LINK_STATUS read that started in cycle `started` and has just completed, at its performing
  // edge once the bridge is timed
  function automatic int lost_read(int link, longint started);
    longint performed;
    if (!bridge.timed)
      return board.lost_expected(link, started + 1, cycle);
    performed = bridge.performing(apb_setup_edge, 0);
    return board.lost_expected(link, performed, performed);
  endfunction

  // state, dropped and rx_lost as the model expects them, and horizon_valid
  task automatic check_status(int link, logic [1:0] state, bit horizon_valid, string where);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    longint started;
    int lost;
    started = cycle;
    read_reg(link_reg(link, LINK_STATUS), value);
    lost = lost_read(link, started);
    expected = {23'h0, horizon_valid, 1'b0, lost == 1, 1'b0, board.dropped_expected(link), 2'h0, state};
    mask = lost == LOST_OPEN ? 32'h113 : 32'h153;
    if ((value & mask) != expected)
      fail($sformatf("%s: link %0d LINK_STATUS %08h, expected %08h", where, link, value & mask, expected));
  endtask

  // a link taken out of the rule after its domains were routed elsewhere, with its peer's software doing the
  // same, so the peer captures nothing more for this chip
  task automatic leave_link(int link);
    clear_dropped(link);
    link_up[link] = 0;
    capture.active[link] = 0;
    capture.lenient[link] = 1;
    capture.flush(link);
    write_ctrl(ctrl_value & ~(32'h10 << link));
    peer[link].mute();
    peer[link].flush_records();
    peer[link].auto_generate = 0;
    wait_base(10);
    check_reg(link_reg(link, LINK_STATUS), 32'h0, 32'h103);
  endtask

  // the link enters RUN with its whole queue granted, and nothing leaves until its peer's first bound
  task automatic rejoin_held(int link, logic [31:0] ctrl, string where);
    int granted;
    peer[link].hold_tx = 1;
    peer[link].hold_bounds = 1;
    capture.lenient[link] = 1;
    enable_links(4'(1 << link), ctrl);
    settle_capture(4'(1 << link));
    for (int waited = 0; waited < 600; waited += 10) begin
      granted = peer[link].credits + peer[link].credit_pulses_in_flight();
      if (granted >= QUEUE_ENTRIES)
        break;
      wait_base(10);
    end
    wait_base(20);
    granted = peer[link].credits + peer[link].credit_pulses_in_flight();
    if (granted != QUEUE_ENTRIES)
      fail($sformatf("%s: link %0d granted %0d credits on entering RUN", where, link, granted));
    check_status(link, 2'd3, 0, where);
    expect_no_release(200, $sformatf("%s without a bound", where));
    peer[link].hold_tx = 0;
    peer[link].hold_bounds = 0;
  endtask

  localparam int MEMBER_CUTS = 12;
  int cut_kept;
  int cut_late;
  longint cut_shortest;

  // link_en cleared while the peer still sends, in a write that also clears capture_en while one domain a
  // cycle edges, so the last edge captured gives the performing edge. frames whose tail reached the pins in
  // the cycle that ends there or earlier were committed and then discarded, later ones never committed.
  // on the earliest return the write that sets link_en again starts 300 cycles after that edge, by when a
  // full queue has been discarded.
  task automatic cut_link(int link, bit earliest);
    longint performing;
    longint first_edge0;
    int owed;
    int start_count;
    logic [31:0] value;

    clear_dropped(link);
    wait_base($urandom_range(7));
    link_up[link] = 0;
    capture.active[link] = 0;
    capture.lenient[link] = 1;
    capture.flush(link);
    fork
      write_ctrl(ctrl_value & ~(32'h10 << link) & ~32'h1);
      for (int domain = 0; domain < 16; domain++)
        force_edges(16'h1 << domain);
    join
    start_count = board.released_total;
    peer[link].mute();
    peer[link].flush_records();
    peer[link].auto_generate = 0;
    cfg_capture = 0;
    wait_base(100);

    performing = -1;
    for (int other = 0; other < 4; other++) begin
      if (other == link)
        continue;
      owed = capture.withdraw(other, first_edge0);
      if (owed == 0 || owed == 16)
        fail($sformatf("link %0d took %0d of 16 probe edges, so the performing edge is outside the probe", other, 16 - owed));
      else if (performing < 0)
        performing = first_edge0;
      else if (first_edge0 != performing)
        fail($sformatf("link %0d gives the performing edge at %0d, another link at %0d", other, first_edge0, performing));
    end

    // with the bridge timed the rule changed at the edge planned for the write, which the probe confirms
    if (performing > 0 && exact_rule) begin
      if (performing != ctrl_edge)
        fail($sformatf("link %0d: the probe gives the performing edge at %0d, the bridge timing %0d", link, performing, ctrl_edge));
      cut_kept += board.kept_at_cut[link];
      cut_late += board.lost_at_cut[link];
      board.cut_disabled(link, performing);
    end else if (performing > 0) begin
      foreach (board.discard_cycle[link][index]) begin
        cut_kept += board.discard_cycle[link][index] == performing - 1;
        cut_late += board.discard_cycle[link][index] == performing;
      end
      board.cut_disabled(link, performing);
    end
    read_reg(link_reg(link, LINK_RX_RECORDS), value);
    if (value != 32'(board.committed_total[link] - committed_base[link]))
      fail($sformatf("link %0d LINK_RX_RECORDS %0d after link_en was cleared at edge %0d, committed %0d", link, value,
                     performing, board.committed_total[link] - committed_base[link]));

    if (earliest) begin
      check_status(link, 2'd0, 0, "link_en cleared under traffic");
      while (cycle < performing + 283)
        wait_base(1);
    end else begin
      wait_base(300);
      check_status(link, 2'd0, 0, "link_en cleared under traffic");
    end
    if (board.released_total - start_count < 200)
      fail($sformatf("%0d records released while link %0d was out", board.released_total - start_count, link));
    if (!board.dropped_expected(link))
      fail($sformatf("link %0d queue was empty when link_en was cleared under traffic", link));

    rejoin_held(link, ctrl_value | (32'h10 << link) | 32'h1, "link back after a cut");
    if (ctrl_started - performing < 300)
      fail($sformatf("link %0d enabled again %0d cycles after it was disabled", link, ctrl_started - performing));
    if (earliest && (cut_shortest < 0 || ctrl_started - performing < cut_shortest))
      cut_shortest = ctrl_started - performing;
    peer[link].auto_generate = 1;
    expect_release(300, 100, "after the first bound of a link back from a cut");
    wait_link_release(link, 50, "a link back from a cut");
    wait_base(200 + $urandom_range(400));
  endtask

  // full queues on the other links hold about a thousand cycles of records older than the link's new ones
  task automatic wait_link_release(int link, int count, string where);
    int start_count;
    start_count = board.released_link[link];
    for (int waited = 0; waited < 3000 && board.released_link[link] - start_count < count; waited += 10)
      wait_base(10);
    if (board.released_link[link] - start_count < count)
      fail($sformatf("%s: link %0d released %0d new records in 3000 cycles", where, link, board.released_link[link] - start_count));
  endtask

  // releases over 1000 cycles of the workload on the links in the rule, which carry 8 records in 18 cycles
  // each, up to the merge's one a cycle
  task automatic measure_rate();
    int links;
    int limit;
    links = board.members();
    limit = (8000 * links / 18 < 1000) ? 8000 * links / 18 : 1000;
    wait_base(2000);
    window_count = 0;
    window_left = 1000;
    wait_base(1002);
    $display("members: %0d links, release_per_kcycle %0d, link limit %0d", links, window_count, limit);
    if (window_count < limit - 8 * links || window_count > limit + 8 * links)
      fail($sformatf("%0d links released %0d records in 1000 cycles, expected %0d", links, window_count, limit));
  endtask

  task automatic expect_no_release(int count, string where);
    int start_count;
    start_count = board.released_total;
    wait_base(count);
    if (board.released_total != start_count)
      fail($sformatf("%s: %0d records released", where, board.released_total - start_count));
  endtask

  task automatic expect_release(int count, int least, string where);
    int start_count;
    start_count = board.released_total;
    wait_base(count);
    if (board.released_total - start_count < least)
      fail($sformatf("%s: %0d records released in %0d cycles", where, board.released_total - start_count, count));
  endtask

  task automatic test_members();
    int start_count;
    bit stalled;

    // link 0 alone, the others disabled and their peers silent
    align_peers(0);
    member_traffic(4'b0001);
    bring_up(4'b0001);
    calibrate_bridge();
    exact_rule = 1;
    fpga_sparse(16'hFFFF, 20, 40);
    measure_rate();

    // link 1 joins while replay runs, and nothing leaves until its peer's first bound
    peer[1].hold_tx = 1;
    peer[1].hold_bounds = 1;
    join_link(1);
    expect_no_release(300, "link 1 in the rule without a bound");
    peer[1].hold_tx = 0;
    peer[1].hold_bounds = 0;
    member_traffic(4'b0011);
    expect_release(200, 20, "after link 1's first bound");
    measure_rate();

    // link 2 joins while replay is held, and counts from the moment replay is set
    set_ctrl(1, 0, 4'b0011);
    expect_no_release(100, "replay_en 0");
    peer[2].hold_tx = 1;
    peer[2].hold_bounds = 1;
    join_link(2);
    member_traffic(4'b0111);
    expect_no_release(200, "replay_en 0 while link 2 joins");
    set_ctrl(1, 1, 4'b0111);
    expect_no_release(300, "replay_en 1 with link 2 in the rule and no bound");
    peer[2].hold_tx = 0;
    peer[2].hold_bounds = 0;
    expect_release(200, 20, "after link 2's first bound");
    measure_rate();

    // link 3 joins while replay runs
    join_link(3);
    member_traffic(4'b1111);
    wait_base(1000);

    // link 1 leaves with its queue empty while its bound holds the others back, so nothing is dropped
    route_domains(4'b1101);
    peer[1].hold_tx = 1;
    wait_held(1, 0, 3000);
    expect_held(1, 0, "link 1 drained");
    stalled = 0;
    for (int waited = 0; waited < 2000 && !stalled; waited += 50) begin
      start_count = board.released_total;
      wait_base(50);
      stalled = board.released_total == start_count;
    end
    if (!stalled)
      fail("releases went on past link 1's horizon");
    leave_link(1);
    peer[1].hold_tx = 0;
    member_traffic(4'b1101);
    expect_release(300, 200, "links 0, 2 and 3 with link 1 out");
    check_status(1, 2'd0, 0, "link 1 left with an empty queue");

    // link 1 comes back with an empty queue while replay runs
    rejoin_held(1, ctrl_value | 32'h20, "link 1 back in the rule");
    member_traffic(4'b1111);
    expect_release(600, 300, "all four links");
    route_domains(4'hF);

    // link 2 leaves with records in its queue, which are discarded and never released, while the others go on
    route_domains(4'b1011);
    hold_peer(2);
    if (board.held(2) == 0)
      fail("link 2 queue empty before it leaves");
    leave_link(2);
    $display("members: link 2 left the rule at cycle %0d, %0d records discarded", cycle, board.dropped_since[2]);
    if (!board.dropped_expected(2))
      fail("link 2 left the rule with an empty queue");
    member_traffic(4'b1011);
    expect_release(600, 500, "links 0, 1 and 3 with link 2 out");
    check_status(2, 2'd0, 0, "link 2 left with records");

    // link 2 comes back while replay runs with all 256 entries free, and its new records leave in order
    $display("members: link 2 back in the rule at cycle %0d", cycle);
    rejoin_held(2, ctrl_value | 32'h40, "link 2 back in the rule");
    member_traffic(4'b1111);
    expect_release(300, 100, "after link 2's first bound");
    wait_link_release(2, 50, "link 2 back in the rule");
    check_status(2, 2'd3, 1, "link 2 running again");
    clear_dropped(2);
    check_status(2, 2'd3, 1, "dropped cleared while link 2 runs");

    // link 2 leaves while its peer keeps sending, at random phases of the peer's frames
    fpga_quiet();
    for (int round = 0; round < MEMBER_CUTS; round++)
      cut_link(2, round % 2);
    $display("members: %0d cuts under traffic, records with their tail in the last cycle taken %0d, in the first cycle dropped %0d",
             MEMBER_CUTS, cut_kept, cut_late);
    $display("members: link_en set again %0d cycles after it was cleared at the earliest", cut_shortest);
    route_domains(4'hF);
    fpga_sparse(16'hFFFF, 20, 40);
    wait_base(1000);
  endtask

  // link_en set again while the discard of the link's queue runs
  localparam int TOGGLED = 2;
  localparam int FROZEN = 3;

  // rising edges of pclk, as the clock process above makes them
  localparam longint PCLK_FIRST_PS = 23320;
  localparam longint PCLK_PS = 20000;

  localparam int FOLLOW_EARLIEST = 0;
  localparam int FOLLOW_GAP = 1;
  localparam int FOLLOW_EDGE = 2;

  localparam int EXTRA_NONE = 0;
  localparam int EXTRA_FRAME = 1;
  localparam int EXTRA_CUT = 2;
  localparam int EXTRA_WITHDRAW = 3;
  localparam int EXTRA_WITHDRAW_LATE = 4;
  localparam int EXTRA_REINIT = 5;
  localparam int EXTRA_REPLAY = 6;

  // probe of the CTRL writes in flight
  longint probe_first;
  longint probe_last;
  longint probe_forced[$];
  longint probe_predicted;
  logic [31:0] probe_ctrl;
  logic [31:0] probe_values[$];
  int probe_skipped[16];
  bit probe_lenient[4];

  // the case in progress
  string case_name;
  longint case_clear;
  longint case_last_discard;
  int case_left;
  longint case_discards[$];
  longint case_edges[$];
  bit case_enables[$];
  longint status_edges[$];
  logic [31:0] status_values[$];
  int status_lost[$];
  longint credit_edges[$];
  logic [31:0] credit_values[$];
  longint clear_edges[$];
  int reenable_cases;

  task automatic calibrate_bridge();
    longint setups [$];
    longint edges [$];
    logic [31:0] value;
    if (!capture.offset_known)
      fail("counter offset unknown when the bridge is timed");
    // one pclk period is 2.8 base cycles, so a delay one pclk period short predicts the edge one cycle early in
    // a fifth of the phases, which a few reads can all miss
    repeat (48) begin
      repeat ($urandom_range(1, 9)) @(posedge pclk);
      read_reg(REG_STAMP_LO, value);
      setups.push_back(apb_setup_edge);
      edges.push_back(longint'(value - capture.offset[31:0]) + 1);
    end
    bridge.period = longint'(period_ns * 1000.0);
    if (!bridge.fit(setups, edges))
      fail("STAMP_LO reads give no fixed bridge latency");
    $display("bridge: accesses perform %0d base edges after the first one %0d pclk periods past setup",
             bridge.lag, bridge.edges);
  endtask

  // the pclk edge from `earliest` on whose access performs at `target`, or -1 when the edges skip it.
  // `side` -1 or 1 takes the nearest edge before or after instead.
  function automatic longint setup_for(longint target, longint earliest, bit write, int side);
    longint setup;
    longint previous;
    setup = earliest > pclk_last() ? earliest : pclk_last() + 1;
    previous = -1;
    while (bridge.performing(setup, write) < target) begin
      previous = setup;
      setup++;
    end
    if (bridge.performing(setup, write) == target || side > 0)
      return setup;
    return side < 0 ? previous : -1;
  endfunction

  // a write and a later single access whose performing edges are `distance` apart
  task automatic setup_pair(longint earliest, longint distance, bit write, output longint first, output longint second);
    first = earliest;
    for (int offset = 0; offset < 40; offset++) begin
      second = setup_for(bridge.performing(first, 1) + distance, first + 8, write, 0);
      if (second >= 0)
        return;
      first++;
    end
    fail($sformatf("no pair of pclk edges gives writes %0d cycles apart", distance));
  endtask

  // return after pclk edge `setup` - 1, so that the next access starts at `setup`
  task automatic wait_setup(longint setup);
    while (pclk_last() < setup - 1)
      @(posedge pclk);
  endtask

  task automatic expect_setup(longint setup, string what);
    if (apb_setup_edge != setup)
      fail($sformatf("%s: %s started at pclk edge %0d, planned for %0d", case_name, what, apb_setup_edge, setup));
  endtask

  // one edge a cycle on the domains of the running links, from edge0 `first` to `last`, so that the records
  // of the edges captured show where capture_en changed
  task automatic probe_edges(longint first, longint last);
    probe_first = first;
    probe_last = last;
    probe_forced.delete();
    probe_skipped = capture.skipped;
    for (int link = 0; link < 4; link++) begin
      probe_lenient[link] = capture.lenient[link];
      capture.kept[link].delete();
      if (link != TOGGLED)
        capture.lenient[link] = 1;
    end
    capture.keep_log = 1;
    cfg_capture = 1;
    for (longint edge0 = first; edge0 <= last; edge0++) begin
      while (cycle < edge0 - 2)
        @(negedge clk_base);
      if (cycle == edge0 - 2) begin
        fpga_force = 16'(1 << (edge0 % 16));
        probe_forced.push_back(edge0);
      end
    end
  endtask

  // the performing edges, where the edges captured change from kept to lost or back
  function automatic void probe_close(bit captured_before, int writes, output longint edges [$]);
    bit current;
    bit seen;
    edges.delete();
    current = captured_before;
    foreach (probe_forced[index]) begin
      seen = 0;
      for (int item = 0; item < capture.kept[0].size(); item++)
        if (capture.kept[0][item] == probe_forced[index])
          seen = 1;
      if (seen != current) begin
        edges.push_back(probe_forced[index]);
        current = seen;
      end
    end
    for (int link = 1; link < 4; link++)
      if (link != TOGGLED && capture.kept[link] != capture.kept[0])
        fail($sformatf("%s: links 0 and %0d took different probe edges", case_name, link));
    if (edges.size() != writes)
      fail($sformatf("%s: probe from %0d to %0d shows %0d changes of capture_en, expected %0d", case_name,
                     probe_first, probe_last, edges.size(), writes));
    capture.keep_log = 0;
    for (int link = 0; link < 4; link++) begin
      if (link == TOGGLED)
        continue;
      capture.flush(link);
      capture.lenient[link] = probe_lenient[link];
    end
    capture.skipped = probe_skipped;
    cfg_capture = ctrl_value[0];
  endfunction

  // every CTRL write of the run toggles capture_en, and the probe gives its performing edge. the board
  // follows link_en and replay_en exactly once that edge is known.
  task automatic ctrl_probed(logic [31:0] values [$], longint setup);
    ctrl_send(values, setup);
    probe_settle();
  endtask

  task automatic ctrl_send(logic [31:0] values [$], longint setup);
    logic [31:0] previous;
    bit write [];
    logic [11:0] addr [];
    logic [31:0] wdata [];
    logic [31:0] rdata [];
    bit error [];

    if (setup < 0)
      setup = pclk_last() + 2;
    previous = ctrl_value;
    foreach (values[index]) begin
      if (previous[4 + TOGGLED] && !values[index][4 + TOGGLED])
        board.leave_opens(TOGGLED);
      if (previous[1] != values[index][1])
        board.replay_opens(values[index][1]);
      previous = values[index];
    end
    probe_ctrl = ctrl_value;
    probe_values = values;
    probe_predicted = bridge.performing(setup, 1);
    fork
      probe_edges(probe_predicted - 6, probe_predicted + (values.size() > 1 ? 30 : 9));
      begin
        wait_setup(setup);
        if (values.size() == 1) begin
          write_reg(REG_CTRL, values[0]);
        end else begin
          write = new[values.size()];
          addr = new[values.size()];
          wdata = new[values.size()];
          foreach (values[index]) begin
            write[index] = 1;
            addr[index] = REG_CTRL;
            wdata[index] = values[index];
          end
          apb_burst(write, addr, wdata, rdata, error);
          foreach (error[index])
            if (error[index])
              fail($sformatf("%s: CTRL write %08h gave pslverr", case_name, values[index]));
        end
        expect_setup(setup, "CTRL write");
        ctrl_value = values[values.size() - 1] & 32'hF3;
      end
    join
  endtask

  task automatic probe_settle();
    while (cycle < probe_last + 50)
      wait_base(1);
    probe_apply();
  endtask

  function automatic void probe_apply();
    longint edges [$];
    logic [31:0] previous;
    longint last_discard;
    longint discards [$];
    int left;
    probe_close(probe_ctrl[0], probe_values.size(), edges);
    if (edges.size() == probe_values.size()) begin
      if (!bridge.writes_known) begin
        bridge.write_lag += int'(edges[0] - probe_predicted);
        bridge.writes_known = 1;
        if (edges[0] != probe_predicted)
          $display("reenable: writes perform %0d cycles from reads", edges[0] - probe_predicted);
      end else if (edges[0] != probe_predicted) begin
        fail($sformatf("%s: CTRL write performed at %0d, the bridge timing gives %0d", case_name, edges[0], probe_predicted));
      end
      if (edges.size() > 1 && edges[1] - edges[0] < 17)
        fail($sformatf("%s: CTRL writes performed %0d cycles apart", case_name, edges[1] - edges[0]));
      previous = probe_ctrl;
      foreach (probe_values[index]) begin
        if (previous[4 + TOGGLED] != probe_values[index][4 + TOGGLED]) begin
          case_edges.push_back(edges[index]);
          case_enables.push_back(probe_values[index][4 + TOGGLED]);
        end
        if (previous[4 + TOGGLED] && !probe_values[index][4 + TOGGLED]) begin
          board.leave_at(TOGGLED, edges[index], last_discard, left, discards);
          if (case_clear < 0) begin
            case_clear = edges[index];
            case_last_discard = last_discard;
            case_left = left;
            case_discards = discards;
          end else if (last_discard >= 0) begin
            fail($sformatf("%s: records left to discard at a second clear", case_name));
          end
        end
        if (previous[1] != probe_values[index][1])
          board.replay_at_edge(edges[index]);
        previous = probe_values[index];
      end
    end
  endfunction

  function automatic logic [31:0] ctrl_next(logic [3:0] links, bit replay_en);
    return {24'h0, links, 2'b00, replay_en, ~ctrl_value[0]};
  endfunction

  // reads judged at the end of the case
  task automatic read_status();
    logic [31:0] value;
    read_reg(link_reg(TOGGLED, LINK_STATUS), value);
    status_edges.push_back(bridge.performing(apb_setup_edge, 0));
    status_values.push_back(value);
    status_lost.push_back(board.lost_expected(TOGGLED, status_edges[$], status_edges[$]));
  endtask

  task automatic read_status_at(longint setup);
    wait_setup(setup);
    read_status();
    expect_setup(setup, "LINK_STATUS read");
  endtask

  task automatic read_credits();
    logic [31:0] value;
    read_reg(link_reg(TOGGLED, LINK_CREDITS), value);
    credit_edges.push_back(bridge.performing(apb_setup_edge, 0));
    credit_values.push_back(value);
  endtask

  task automatic clear_status(logic [31:0] value);
    write_reg(link_reg(TOGGLED, LINK_STATUS), value);
    clear_edges.push_back(bridge.performing(apb_setup_edge, 1));
    board.dropped_cleared(TOGGLED);
    if (value[6])
      board.lost_clear(TOGGLED, clear_edges[$], clear_edges[$]);
  endtask

  // link_en of the toggled link as CTRL holds it in a cycle
  function automatic bit enabled_in(longint at);
    bit value;
    value = 1;
    foreach (case_edges[index])
      if (case_edges[index] <= at)
        value = case_enables[index];
    return value;
  endfunction

  // the edge at which the link enters INIT1: the effective enable rises in the first cycle from e on
  // in which link_en is 1, or at once when nothing is left to discard
  function automatic longint expected_init();
    longint from;
    for (int index = 0; index < case_edges.size(); index++) begin
      if (!case_enables[index])
        continue;
      from = case_edges[index] > case_last_discard ? case_edges[index] : case_last_discard;
      if (index + 1 == case_edges.size() || from < case_edges[index + 1])
        return from + 1;
    end
    return -1;
  endfunction

  // the reads nearest the INIT1 entry, on either side
  longint read_before;
  longint read_after;

  function automatic void check_case(longint enter);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    longint cleared;
    longint horizon_from;
    bit sure;
    bit any;
    int count;

    if (watch_init != enter)
      fail($sformatf("%s: link entered INIT1 at edge %0d, expected %0d (clear at %0d, last discard at %0d)",
                     case_name, watch_init, enter, case_clear, case_last_discard));

    // no credit until the grant, which follows the final INIT2 within the code period, one pulse a cycle
    if (watch_credits.size() == 0 || watch_codes.size() == 0) begin
      fail($sformatf("%s: no grant after the init", case_name));
    end else begin
      if (watch_code_flits[watch_code_flits.size() - 1][31:28] != 4'hD || watch_credits[0] <= watch_codes[watch_codes.size() - 1] ||
          watch_credits[0] > watch_codes[watch_codes.size() - 1] + 3)
        fail($sformatf("%s: first credit at %0d, final code %08h at %0d", case_name, watch_credits[0],
                       watch_code_flits[watch_code_flits.size() - 1], watch_codes[watch_codes.size() - 1]));
      count = 0;
      foreach (watch_credits[index])
        if (watch_credits[index] < watch_credits[0] + QUEUE_ENTRIES) begin
          count++;
          if (watch_credits[index] != watch_credits[0] + index)
            fail($sformatf("%s: grant pulse %0d at %0d", case_name, index, watch_credits[index]));
        end
      if (count != QUEUE_ENTRIES)
        fail($sformatf("%s: first grant of %0d credits", case_name, count));
    end

    // state and waiting change between reads performed at enter and enter + 1, dropped follows the
    // discard and the clears, and horizon_valid comes with the first bound or commit after RUN
    horizon_from = board.valid_since[TOGGLED];
    foreach (status_edges[index]) begin
      value = status_values[index];
      mask = 32'h23;
      expected = 32'h0;
      if (status_edges[index] <= case_clear + 1) begin
        expected[1:0] = 2'd3;
      end else if (status_edges[index] <= enter) begin
        expected[5] = enabled_in(status_edges[index] - 1);
        mask[8] = 1;
      end else begin
        expected[1:0] = value[1:0] == 2'd0 ? 2'd1 : value[1:0];
        if (horizon_from < 0 || status_edges[index] <= horizon_from + 1) begin
          mask[8] = 1;
        end else if (status_edges[index] >= horizon_from + 6) begin
          mask[8] = 1;
          expected[8] = 1;
        end
      end
      cleared = -1;
      foreach (clear_edges[item])
        if (clear_edges[item] <= status_edges[index] - 1)
          cleared = clear_edges[item];
      sure = 0;
      any = 0;
      foreach (case_discards[item]) begin
        if (case_discards[item] >= cleared && case_discards[item] <= status_edges[index] - 3)
          sure = 1;
        if (case_discards[item] >= cleared - 1 && case_discards[item] <= status_edges[index] - 1)
          any = 1;
      end
      if (sure || !any) begin
        mask[4] = 1;
        expected[4] = sure;
      end
      if (status_lost[index] != LOST_OPEN) begin
        mask[6] = 1;
        expected[6] = status_lost[index] == 1;
      end
      if ((value & mask) != (expected & mask))
        fail($sformatf("%s: LINK_STATUS read at edge %0d gives %08h, expected %08h under %08h (enter %0d, clear %0d, last discard %0d)",
                       case_name, status_edges[index], value, expected, mask, enter, case_clear, case_last_discard));
    end
    foreach (credit_edges[index])
      if (credit_edges[index] <= enter && credit_values[index] != 0)
        fail($sformatf("%s: LINK_CREDITS %0d at edge %0d while disabled", case_name, credit_values[index], credit_edges[index]));

    read_before = -1;
    read_after = -1;
    foreach (status_edges[index]) begin
      if (status_edges[index] > case_clear + 1 && status_edges[index] <= enter)
        read_before = status_edges[index];
      if (status_edges[index] > enter && read_after < 0)
        read_after = status_edges[index];
    end
  endfunction

  // a frame from the toggled link's peer whose tail is at the pins in cycle `tail`
  task automatic frame_at(longint tail, int records);
    logic [39:0] stamp;
    while (cycle < tail - 2 * records - 2)
      @(negedge clk_base);
    if (cycle != tail - 2 * records - 2 || peer[TOGGLED].tx_flits.size() != 0 || peer[TOGGLED].credits < records)
      fail($sformatf("%s: frame for tail %0d not placed", case_name, tail));
    stamp = peer[TOGGLED].floor;
    peer[TOGGLED].hold_tx = 0;
    for (int index = 0; index < records; index++)
      peer[TOGGLED].push(stamp + 40'(index), 4'($urandom_range(15)), 1'($urandom_range(1)), $urandom());
  endtask

  // CTRL writes of a case after its clear
  logic [3:0] later_links[$];
  bit later_replays[$];
  bit later_reinits[$];
  longint later_setups[$];
  longint later_from[$];

  function automatic void plan_write(logic [3:0] links, bit replay_en, bit reinit, longint setup, longint from);
    later_links.push_back(links);
    later_replays.push_back(replay_en);
    later_reinits.push_back(reinit);
    later_setups.push_back(setup);
    later_from.push_back(from);
  endfunction

  // the toggled link is disabled with `fill` committed records in its queue and enabled again as `follow`
  // says, `amount` cycles after the clear or after e. with replay running, the frozen link's horizon keeps
  // the queue from being released before the clear.
  task automatic reenable_case(string name, bit replay, int fill, int follow, int amount, int extra, int frame_size,
                               int frame_tail);
    longint clear_setup;
    longint enable_setup;
    longint read_setup;
    logic [31:0] on;
    logic [31:0] off;
    logic [31:0] values [$];
    logic [39:0] stamp;
    longint predicted;
    longint started;
    longint distance;
    bit aimed;
    int entries;

    case_name = name;
    case_clear = -1;
    case_last_discard = -1;
    case_left = 0;
    case_discards.delete();
    case_edges.delete();
    case_enables.delete();
    status_edges.delete();
    status_values.delete();
    status_lost.delete();
    credit_edges.delete();
    credit_values.delete();
    clear_edges.delete();
    started = cycle;
    reenable_cases++;

    if (ctrl_value[1] != replay) begin
      values = '{ctrl_next(4'hF, replay)};
      ctrl_probed(values, -1);
    end
    clear_status(32'h50);
    read_status();

    // the nearest distances that the bridge reaches: above the gap, or a queue that puts e where wanted.
    // a queue at rest with a write of 1 soon after the clear also takes a read at e + 1 or e + 2.
    distance = amount;
    if (follow == FOLLOW_GAP)
      while (!bridge.reachable(distance))
        distance++;
    if (follow == FOLLOW_EDGE)
      while (!bridge.reachable(1 + fill + amount))
        fill++;
    aimed = follow == FOLLOW_EARLIEST && fill > 0 && extra != EXTRA_FRAME && extra != EXTRA_WITHDRAW &&
            extra != EXTRA_WITHDRAW_LATE;
    if (aimed)
      while (!bridge.reachable(2 + fill + reenable_cases % 2))
        fill--;

    // the queue, held at rest
    if (fill > 0) begin
      if (replay)
        hold_peer(FROZEN);
      wait_base(10);
      stamp = peer[TOGGLED].floor;
      for (int index = 0; index < fill; index++)
        peer[TOGGLED].push(stamp + 40'(index), 4'($urandom_range(15)), 1'($urandom_range(1)), $urandom());
      wait_held(TOGGLED, fill, 1500);
      expect_held(TOGGLED, fill, $sformatf("%s: queue filled", name));
    end
    hold_peer(TOGGLED);
    wait_base($urandom_range(20, 40));

    // the writes, planned on the bridge timing
    enable_setup = -1;
    read_setup = -1;
    case (follow)
      FOLLOW_GAP:
        setup_pair(pclk_last() + 3, distance, 1, clear_setup, enable_setup);
      FOLLOW_EDGE:
        setup_pair(pclk_last() + 3, 1 + fill + amount, 1, clear_setup, enable_setup);
      default:
        if (aimed)
          setup_pair(pclk_last() + (extra == EXTRA_CUT ? 14 : 3), 2 + fill + reenable_cases % 2, 0, clear_setup, read_setup);
        else
          clear_setup = pclk_last() + (extra == EXTRA_FRAME || extra == EXTRA_CUT ? 14 : 3);
    endcase
    predicted = bridge.performing(clear_setup, 1);
    off = ctrl_next(4'hF & ~4'(1 << TOGGLED), replay);
    on = {off[31:1], ~off[0]} | (32'h10 << TOGGLED);
    watch_link = TOGGLED;
    watch_from = predicted + 3;
    watch_init = -1;
    watch_credits.delete();
    watch_codes.delete();
    watch_code_flits.delete();
    link_up[TOGGLED] = 0;
    capture.active[TOGGLED] = 0;

    if (follow == FOLLOW_EARLIEST)
      values = '{off, on};
    else
      values = '{off};

    // the peer's end goes down too, once its last frame is out
    fork
      if (extra == EXTRA_FRAME || extra == EXTRA_CUT)
        frame_at(extra == EXTRA_FRAME ? predicted - 1 : predicted + frame_tail, frame_size);
      ctrl_send(values, clear_setup);
      begin
        while (cycle < predicted + 3 || peer[TOGGLED].tx_flits.size() > 0)
          wait_base(1);
        peer[TOGGLED].mute();
        peer[TOGGLED].flush_records();
        peer[TOGGLED].auto_generate = 0;
        peer[TOGGLED].hold_tx = 0;
        peer[TOGGLED].hold_bounds = 0;
        if (fill > 0 && replay) begin
          peer[FROZEN].hold_tx = 0;
          peer[FROZEN].hold_bounds = 0;
        end
      end
    join
    probe_settle();

    // the writes after the clear: the write of 1 unless it came with the clear, then the case's own
    later_links.delete();
    later_replays.delete();
    later_reinits.delete();
    later_setups.delete();
    later_from.delete();
    if (follow != FOLLOW_EARLIEST)
      plan_write(on[7:4], replay, 0, enable_setup, 0);
    case (extra)
      EXTRA_WITHDRAW, EXTRA_WITHDRAW_LATE: begin
        plan_write(on[7:4] & ~4'(1 << TOGGLED), replay, 0, -1, 0);
        plan_write(on[7:4], replay, 0, -1, extra == EXTRA_WITHDRAW_LATE ? case_last_discard + 20 : 0);
      end
      EXTRA_REINIT:
        plan_write(on[7:4], replay, 1, -1, 0);
      EXTRA_REPLAY:
        plan_write(on[7:4], !replay, 0, -1, 0);
      default: ;
    endcase
    entries = peer[TOGGLED].run_entries;
    if (follow == FOLLOW_EARLIEST)
      peer[TOGGLED].enable();
    foreach (later_links[index]) begin
      while (cycle < later_from[index])
        wait_base(1);
      if (later_setups[index] >= 0 && bridge.performing(later_setups[index], 1) > cycle + 80)
        read_status();
      values = '{ctrl_next(later_links[index], later_replays[index]) | (later_reinits[index] ? 32'h100 << TOGGLED : 0)};
      ctrl_probed(values, later_setups[index]);
      peer[TOGGLED].enable();
      read_status();
    end

    // reads while the link waits, as long as they leave the planned read its pclk edge
    for (int step = 0; step < 5 && case_last_discard > cycle + 60; step++) begin
      if (read_setup >= 0 && pclk_last() + 8 >= read_setup)
        break;
      case (step)
        0: check_reg(REG_CTRL, ctrl_value, 32'hFFF);
        1: read_credits();
        3: clear_status(32'h10);
        default: read_status();
      endcase
    end

    // one read at e + 1 or e + 2 on the side the case number picks, planned or the nearest the bridge reaches
    if (read_setup < 0 && case_last_discard > cycle + 20)
      read_setup = setup_for(case_last_discard + 1 + reenable_cases % 2, pclk_last() + 1, 0, reenable_cases % 2 ? 1 : -1);
    if (read_setup > pclk_last())
      read_status_at(read_setup);

    // INIT1, RUN and the grant
    for (int waited = 0; waited < 3000 && watch_init < 0; waited += 5)
      wait_base(5);
    if (watch_init < 0)
      fail($sformatf("%s: link never left DISABLED", name));
    read_status();
    for (int waited = 0; waited < 2000 && (peer[TOGGLED].state != RUN || peer[TOGGLED].run_entries <= entries); waited += 10)
      wait_base(10);
    if (watch_init >= 0 && cycle < watch_init + 40)
      wait_base(int'(watch_init + 40 - cycle));
    clear_status(32'h50);
    while (watch_credits.size() == 0 && cycle < watch_init + 2000)
      wait_base(10);
    if (watch_credits.size() > 0)
      while (cycle < watch_credits[0] + QUEUE_ENTRIES + 40)
        wait_base(10);
    if (peer[TOGGLED].credits + peer[TOGGLED].credit_pulses_in_flight() != QUEUE_ENTRIES)
      fail($sformatf("%s: peer holds %0d credits after the first grant", name, peer[TOGGLED].credits));
    read_status();
    read_credits();

    // the new session's records all leave
    link_up[TOGGLED] = 1;
    up_since[TOGGLED] = cycle;
    peer[TOGGLED].generate_percent = 20;
    peer[TOGGLED].auto_generate = 1;
    if (!ctrl_value[1]) begin
      values = '{ctrl_next(ctrl_value[7:4], 1)};
      ctrl_probed(values, -1);
    end
    wait_base(300);
    peer[TOGGLED].auto_generate = 0;
    wait_held(TOGGLED, 0, 3000);
    expect_held(TOGGLED, 0, $sformatf("%s: new session", name));
    read_status();

    check_case(expected_init());
    watch_link = -1;
    $display("reenable: %s: clear at %0d, %0d records discarded, the last at %0d, last link_en write at %0d, INIT1 at %0d, reads at %0d and %0d, %0d cycles",
             name, case_clear, case_left, case_last_discard, case_edges[case_edges.size() - 1], watch_init, read_before,
             read_after, cycle - started);
  endtask

  // the cases, run from one call so that the simulator builds the case once
  string plan_names[$];
  bit plan_replays[$];
  int plan_fills[$];
  int plan_follows[$];
  int plan_amounts[$];
  int plan_extras[$];
  int plan_sizes[$];
  int plan_tails[$];

  function automatic void plan_case(string name, bit replay, int fill, int follow, int amount, int extra, int size, int tail);
    plan_names.push_back(name);
    plan_replays.push_back(replay);
    plan_fills.push_back(fill);
    plan_follows.push_back(follow);
    plan_amounts.push_back(amount);
    plan_extras.push_back(extra);
    plan_sizes.push_back(size);
    plan_tails.push_back(tail);
  endfunction

  // the cases run in a process of their own, which keeps the simulator's code for each process smaller
  bit reenable_start;
  bit reenable_done;

  initial begin
    reenable_start = 0;
    forever begin
      while (!reenable_start)
        @(negedge clk_base);
      reenable_start = 0;
      reenable_cases_all();
      reenable_done = 1;
    end
  end

  task automatic test_reenable();
    reenable_done = 0;
    reenable_start = 1;
    while (!reenable_done)
      @(negedge clk_base);
  endtask

  task automatic reenable_cases_all();
    int gaps [5];

    if (!link_up[0] && !link_up[1] && !link_up[2] && !link_up[3]) begin
      align_peers(0);
      bring_up(4'hF);
    end else if (!(link_up[0] && link_up[1] && link_up[2] && link_up[3])) begin
      enable_links(~{link_up[3], link_up[2], link_up[1], link_up[0]}, ctrl_value | 32'hF3);
    end
    fpga_quiet();
    for (int link = 0; link < 4; link++) begin
      peer[link].auto_generate = link != TOGGLED;
      peer[link].generate_percent = 10;
      peer[link].floor_follows = 1;
    end
    set_links({8{4'hF & ~4'(1 << TOGGLED)}}, {8{4'hF & ~4'(1 << TOGGLED)}});
    wait_held(TOGGLED, 0, 3000);
    calibrate_bridge();

    // the clear with a full queue, and the write of 1 after 1, 2, 10, 100 and 259 cycles. below the
    // bridge's spacing of 17 cycles the write of 1 follows the clear back to back, the earliest the bridge
    // performs it. the bridge cannot place two writes 259 cycles apart (258 or 260), so that case takes 260.
    gaps = '{1, 2, 10, 100, 259};
    foreach (gaps[index])
      for (int replay = 1; replay >= 0; replay--)
        plan_case($sformatf("gap %0d, replay_en %0d", gaps[index], replay), replay, QUEUE_ENTRIES,
             gaps[index] < 17 ? FOLLOW_EARLIEST : FOLLOW_GAP, gaps[index], EXTRA_NONE, 0, 0);

    // writes of 1 at e - 1, e and e + 1
    for (int offset = -1; offset <= 1; offset++)
      for (int replay = 1; replay >= 0; replay--)
        plan_case($sformatf("write at e%s, replay_en %0d", offset < 0 ? " - 1" : offset > 0 ? " + 1" : "", replay),
             replay, 250, FOLLOW_EDGE, offset, EXTRA_NONE, 0, 0);

    // a frame whose tail is taken in the cycle that ends at the clear
    plan_case("frame committed at the clear", 1, 0, FOLLOW_EARLIEST, 0, EXTRA_FRAME, 8, 0);
    plan_case("short frame committed at the clear", 0, 0, FOLLOW_EARLIEST, 0, EXTRA_FRAME, 3, 0);
    plan_case("frame committed at the clear, full queue", 1, 240, FOLLOW_EARLIEST, 0, EXTRA_FRAME, 8, 0);

    // a frame cut by the clear
    plan_case("tail just after the clear", 1, 0, FOLLOW_EARLIEST, 0, EXTRA_CUT, 8, 0);
    plan_case("clear in mid-frame", 1, 0, FOLLOW_EARLIEST, 0, EXTRA_CUT, 8, 6);
    plan_case("clear in mid-frame, full queue", 0, 200, FOLLOW_EARLIEST, 0, EXTRA_CUT, 8, 3);

    // link_en cleared while the link waits, then set during the discard or after it
    plan_case("withdrawn, set again during the discard", 1, QUEUE_ENTRIES, FOLLOW_EARLIEST, 0, EXTRA_WITHDRAW, 0, 0);
    plan_case("withdrawn, set again after the discard", 0, QUEUE_ENTRIES, FOLLOW_EARLIEST, 0, EXTRA_WITHDRAW_LATE, 0, 0);

    // reinit and replay_en written while the link waits
    plan_case("reinit while waiting", 1, QUEUE_ENTRIES, FOLLOW_EARLIEST, 0, EXTRA_REINIT, 0, 0);
    plan_case("replay_en set while waiting", 0, QUEUE_ENTRIES, FOLLOW_EARLIEST, 0, EXTRA_REPLAY, 0, 0);
    plan_case("replay_en cleared while waiting", 1, QUEUE_ENTRIES, FOLLOW_EARLIEST, 0, EXTRA_REPLAY, 0, 0);

    foreach (plan_names[index])
      reenable_case(plan_names[index], plan_replays[index], plan_fills[index], plan_follows[index], plan_amounts[index],
                    plan_extras[index], plan_sizes[index], plan_tails[index]);

    set_links(32'hFFFF_FFFF, 32'hFFFF_FFFF);
    capture.active[TOGGLED] = 1;
    settle_capture(4'(1 << TOGGLED));
    traffic(50);
    fpga_sparse(16'hFFFF, 20, 40);
    wait_base(1000);
  endtask

  task automatic test_winrun();
    align_peers(0);
    bring_up(4'hF);
    directed();
    winrun_cases(stamp_now() + 100);
  endtask

  function automatic logic [39:0] latest_floor();
    logic [39:0] latest;
    latest = peer[0].floor;
    for (int link = 1; link < 4; link++)
      if (serial_before(latest, peer[link].floor))
        latest = peer[link].floor;
    return latest;
  endfunction

  task automatic winrun_cases(logic [39:0] base);
    // link 0 wins two, loses one, wins again
    set_ctrl(1, 0, 4'hF);
    for (int index = 0; index < 60; index++) begin
      push(0, base + 40'(3 * index));
      push(0, base + 40'(3 * index + 1));
      push(1, base + 40'(3 * index + 2));
    end
    for (int index = 0; index < 12; index++) begin
      push(2, base + 400 + 40'(index));
      push(3, base + 400 + 40'(index));
    end
    peer[0].raise_floor(base + 300);
    wait_held(0, 120, 1000);
    wait_held(1, 60, 1000);
    wait_held(3, 12, 1000);
    set_ctrl(1, 1, 4'hF);
    wait_base(300);
    expect_held(0, 0, "win lose win on link 0");
    expect_held(1, 0, "win lose win on link 1");

    // one link wins a long run
    set_ctrl(1, 0, 4'hF);
    for (int index = 0; index < 150; index++)
      push(0, base + 1000 + 40'(index));
    for (int index = 0; index < 10; index++) begin
      push(1, base + 2000 + 40'(index));
      push(2, base + 2000 + 40'(index));
      push(3, base + 2000 + 40'(index));
    end
    wait_held(0, 150, 2000);
    wait_held(1, 10, 500);
    wait_held(2, 22, 500);
    wait_held(3, 22, 500);
    set_ctrl(1, 1, 4'hF);
    wait_base(300);
    expect_held(0, 0, "long run on link 0");
    for (int link = 0; link < 4; link++)
      peer[link].raise_floor(base + 3000);
  endtask

  task automatic test_backpressure();
    int skipped;
    int mark;
    int count;

    exact_credits = 1;
    align_peers(0);
    bring_up(4'hF);
    traffic(0);
    set_links(32'h1111_1111, 32'h1111_1111);

    // the first record after RUN leaves with all 256 credits, and then the peer holds what it takes, so
    // that 250 records leave the design six credits
    peer[0].drain_percent = 0;
    mark = peer[0].records_rx;
    force_edges(16'h0001);
    wait_base(60);
    if (peer[0].records_rx - mark != 1)
      fail($sformatf("backpressure: %0d records sent for the first edge", peer[0].records_rx - mark));
    while (peer[0].records_rx - mark < QUEUE_ENTRIES - 6) begin
      count = QUEUE_ENTRIES - 6 - (peer[0].records_rx - mark);
      force_edges(count >= 16 ? 16'hFFFF : 16'((1 << count) - 1));
      wait_base(60);
      if (capture.outstanding(0) != 0)
        break;
    end
    if (peer[0].records_rx - mark != QUEUE_ENTRIES - 6 || peer[0].design_credits != 6)
      fail($sformatf("backpressure: %0d records sent and %0d credits left before the burst", peer[0].records_rx - mark,
                     peer[0].design_credits));

    // sixteen edges into six credits
    mark = peer[0].records_rx;
    force_edges(16'hFFFF);
    wait_base(200);
    if (peer[0].records_rx - mark != 6)
      fail($sformatf("burst: %0d records sent on six credits", peer[0].records_rx - mark));

    // credits withheld for 1000 cycles while the fpga keeps edging
    capture.lenient[0] = 1;
    fpga_sparse(16'hFFFF, 2, 6);
    wait_base(1000);
    fpga_quiet();
    peer[0].drain_percent = 100;
    wait_base(1500);

    check_overflow(skipped);
    if (skipped == 0)
      fail("backpressure provoked no overflow");
    check_reg(link_reg(0, LINK_STATUS), 32'h0, 32'h10);
    overflow_check(16'h0, "backpressure, OVERFLOW cleared");
    check_reg(REG_IRQ_STATUS, 32'h0, 32'h1000);

    set_links(32'hFFFF_FFFF, 32'hFFFF_FFFF);
    settle_capture(4'h1);
    fpga_sparse(16'hFFFF, 20, 40);
    wait_base(800);
  endtask

  // the performing edge of the access that started in cycle `started` and has just completed, or the edges it
  // can have been performed at while the bridge is not timed
  function automatic void access_edges(longint started, bit write, output longint first, output longint last);
    if (bridge.timed) begin
      first = bridge.performing(apb_setup_edge, write);
      last = first;
    end else begin
      first = started + 1;
      last = cycle;
    end
  endfunction

  // OVERFLOW, its unsent field against the model
  task automatic overflow_read(output logic [31:0] value, input string where);
    longint started;
    longint first;
    longint last;
    int model;
    started = cycle;
    read_reg(REG_OVERFLOW, value);
    access_edges(started, 0, first, last);
    for (int domain = 0; domain < 16; domain++) begin
      model = board.unsent_expected(domain, first, last);
      if (model != LOST_OPEN && value[16 + domain] !== 1'(model))
        fail($sformatf("%s: OVERFLOW %08h read at edge %0d, unsent[%0d] expected %0d", where, value, first, domain,
                       model));
    end
  endtask

  task automatic overflow_check(logic [15:0] expected, string where);
    logic [31:0] value;
    overflow_read(value, where);
    if (value[15:0] !== expected)
      fail($sformatf("%s: OVERFLOW %08h, overflow expected %04h", where, value, expected));
  endtask

  task automatic overflow_write(logic [31:0] value);
    longint started;
    longint first;
    longint last;
    started = cycle;
    write_reg(REG_OVERFLOW, value);
    access_edges(started, 1, first, last);
    for (int domain = 0; domain < 16; domain++) begin
      if (value[16 + domain])
        board.unsent_clear(domain, first, last);
      if (value[domain])
        capture.shared_drops[domain] = 0;
    end
  endtask

  task automatic check_overflow(output int skipped);
    logic [31:0] overflow;
    for (int link = 0; link < 4; link++)
      if (capture.lenient[link])
        capture.drop_outstanding(link);
    overflow_read(overflow, "overflow after backpressure");
    skipped = 0;
    for (int domain = 0; domain < 16; domain++) begin
      skipped += capture.skipped[domain] + capture.shared_drops[domain];
      if (capture.skipped[domain] + capture.shared_drops[domain] > 0 && !overflow[domain])
        fail($sformatf("domain %0d lost %0d edges without OVERFLOW", domain, capture.skipped[domain] + capture.shared_drops[domain]));
      capture.skipped[domain] = 0;
    end
    if (skipped > 0)
      check_reg(REG_IRQ_STATUS, 32'h1000, 32'h1000);
    overflow_write(32'hFFFF_FFFF);
    write_reg(REG_IRQ_STATUS, 32'h1000);
  endtask

  task automatic corrupt_link(int link, int kind);
    int entries [4];
    logic [31:0] status;
    logic [3:0] links;
    logic [2:0] flags;
    logic [2:0] allowed;

    links = 4'(1 << link);
    entries[link] = peer[link].run_entries;
    capture.active[link] = 0;
    capture.lenient[link] = 1;
    capture.flush(link);
    link_up[link] = 0;
    peer[link].corrupt = kind;
    wait_rerun(links, entries, 3000);
    read_reg(REG_IRQ_STATUS, status);

    // a flipped stamp bit can break the gap rule before the tail's crc is checked
    flags = {status[8 + link], status[4 + link], status[link]};
    allowed = (kind == 1) ? 3'b101 : (kind == 2) ? 3'b011 : 3'b001;
    if ($countones(flags) != 1 || (flags & ~allowed) != 3'b000)
      fail($sformatf("link %0d corruption %0d left IRQ_STATUS %08h", link, kind, status));
    @(posedge pclk);
    if (apb_irq !== 1'b1)
      fail("no interrupt after a link error");
    write_reg(REG_IRQ_STATUS, 32'h0FFF);
    wait_base(20);
    check_reg(REG_IRQ_STATUS, 32'h0, 32'h0FFF);
    repeat (4) @(posedge pclk);
    if (apb_irq !== 1'b0)
      fail("interrupt stays after clearing");
    check_reg(link_reg(link, LINK_STATUS), 32'h3, 32'h3);
    link_up[link] = 1;
    up_since[link] = cycle;
    capture.active[link] = 1;
    settle_capture(links);
  endtask

  task automatic test_crc();
    align_peers(0);
    bring_up(4'hF);
    traffic(50);
    write_reg(REG_IRQ_ENABLE, 32'h1FFF);
    fpga_sparse(16'hFFFF, 20, 40);
    wait_base(600);

    corrupt_link(1, 1);
    wait_base(400);
    corrupt_link(2, 2);
    wait_base(400);
    peer[3].auto_generate = 0;
    wait_base(60);
    corrupt_link(3, 3);
    peer[3].auto_generate = 1;
    wait_base(400);

    // re-init written at every cycle offset around the peer's init flits
    traffic(0);
    fpga_quiet();
    wait_drained(6000);
    for (int offset = 0; offset < 24; offset++) begin
      reinit_around_codes(0, offset, 0);
      reinit_around_codes(3, offset, 0);
    end
    for (int offset = 0; offset < 16; offset++)
      reinit_around_codes(1, offset, 1);
    traffic(50);
    fpga_sparse(16'hFFFF, 20, 40);
    wait_base(400);
  endtask

  // the peer starts its init while the link waits in INIT1, or restarts while the link runs
  task automatic reinit_around_codes(int link, int offset, bit from_run);
    logic [3:0] links;
    logic [31:0] value;

    links = 4'(1 << link);
    links_down(links);
    peer[link].cadence_check = 0;
    peer[link].restart_window = 1;
    if (!from_run) begin
      peer[link].mute();
      write_ctrl({20'h0, links, 8'hF3});
      wait_base(30);
    end
    fork
      write_ctrl({20'h0, links, 8'hF3});
      begin
        wait_base(offset);
        if (from_run)
          peer[link].restart();
        else
          peer[link].enable();
      end
    join

    // the re-init may land after a first init has finished and start another
    wait_base(40);
    for (int waited = 0; waited < 2000 && peer[link].state != RUN; waited += 5)
      wait_base(5);
    wait_base(300);
    peer[link].restart_window = 0;
    peer[link].cadence_check = 1;
    check_reg(link_reg(link, LINK_STATUS), 32'h3, 32'h3);
    if (peer[link].state != RUN)
      fail($sformatf("link %0d peer left in state %0d after a re-init at offset %0d", link, peer[link].state, offset));
    if (peer[link].credits + peer[link].credit_pulses_in_flight() + board.held(link) != QUEUE_ENTRIES)
      fail($sformatf("link %0d peer holds %0d credits after a re-init at offset %0d", link, peer[link].credits, offset));
    read_reg(link_reg(link, LINK_CREDITS), value);
    if (value != 32'(peer[link].design_credits))
      fail($sformatf("link %0d LINK_CREDITS %0d after a re-init at offset %0d, peer granted %0d", link, value, offset,
                     peer[link].design_credits));
    link_up[link] = 1;
    up_since[link] = cycle;
    capture.active[link] = 1;
    capture.lenient[link] = 0;
  endtask

  task automatic base_reset_fall();
    rst_n = 1'b0;
    capture.shared_drops = '{default: 0};
    for (int link = 0; link < 4; link++)
      peer[link].design_reset();
    board.flush_all();
    links_down(4'hF);
    ctrl_value = 32'h0;
    cfg_capture = 0;
    fpga_mode = 0;
  endtask

  task automatic test_reset_base();
    logic [31:0] value;
    bit error;
    bit first_error;

    align_peers(0);
    bring_up(4'hF);
    traffic(60);
    fpga_sparse(16'hFFFF, 10, 30);
    wait_base(1200);

    for (int writes = 1; writes <= 2; writes++) begin
      // one or two writes before, then one cut by rst_n
      for (int index = 0; index < writes; index++)
        write_reg(REG_STAMP_PRESET_LO, 32'h1111_2220 + 32'(index));
      fork
        apb_access(1, REG_STAMP_PRESET_HI, 32'h0000_00A5, value, error);
        begin
          @(posedge pclk);
          repeat (writes) @(posedge pclk);
          @(negedge clk_base);
          base_reset_fall();
        end
      join

      // transfers while the base domain is in reset end with pslverr
      apb_access(0, REG_CTRL, 32'h0, value, error);
      if (!error)
        fail("read during rst_n without pslverr");
      while (reset_low_cycles < 20)
        wait_base(1);

      // release, with an apb write in its first pclk cycle and link flits already arriving
      @(negedge clk_base);
      rst_n = 1'b1;
      capture.set_approx(-40'(cycle + 2));
      configure_defaults();
      apb_access(1, REG_STAMP_PRESET_LO, 32'h3333_4444, value, first_error);
      wait_base(40);
      check_reg(REG_STAMP_PRESET_LO, first_error ? 32'h0 : 32'h3333_4444, 32'hFFFF_FFFF);
      check_reg(REG_STAMP_PRESET_HI, 32'h0, 32'hFF);
      check_reg(REG_CTRL, 32'h0, 32'hFFF);
      check_reg(REG_DOMAIN_EN, 32'hFFFF, 32'hFFFF);
      check_reg(REG_DOMAIN_LINKS_LO, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
      for (int link = 0; link < 4; link++) begin
        check_reg(link_reg(link, LINK_STATUS), 32'h0, 32'h3);
        check_reg(link_reg(link, LINK_DELAY), 32'h1, 32'hFF);
      end

      // software sets the counter to the system time and brings the links back
      preset_counter(peer[0].counter + 40'd20);
      bring_up(4'hF);
      settle_capture(4'hF);
      fpga_sparse(16'hFFFF, 10, 30);
      wait_base(1200);
    end
  endtask

  task automatic test_reset_apb();
    logic [31:0] saved [8];
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit error;
    logic [11:0] kept [8];

    align_peers(0);
    bring_up(4'hF);
    traffic(50);
    fpga_sparse(16'hFFFF, 12, 30);
    write_reg(REG_IRQ_ENABLE, 32'h0000_1F0F);
    write_reg(link_reg(2, LINK_DELAY), peer[2].delay);
    kept = '{REG_CTRL, REG_IRQ_ENABLE, REG_DOMAIN_EN, REG_DOMAIN_LINKS_LO, REG_DOMAIN_LINKS_HI,
             link_reg(0, LINK_DELAY), link_reg(2, LINK_DELAY), link_reg(3, LINK_DELAY)};
    for (int index = 0; index < 8; index++)
      read_reg(kept[index], saved[index]);

    // one and two writes before presetn, then a write in the first pclk cycle after it
    for (int writes = 1; writes <= 2; writes++) begin
      for (int index = 0; index < writes; index++)
        write_reg(REG_STAMP_PRESET_HI, 32'(index + 1));
      @(negedge pclk);
      presetn = 1'b0;
      repeat (4) @(negedge pclk);
      presetn = 1'b1;
      new_value = 32'h7000_0000 + 32'(writes);
      apb_access(1, REG_STAMP_PRESET_LO, new_value, value, error);
      read_reg(REG_STAMP_PRESET_LO, value);
      if (!error && value != new_value)
        fail($sformatf("write after presetn acknowledged, register holds %08h", value));
      if (error && value == new_value)
        fail("write after presetn failed but took effect");
      for (int index = 0; index < 8; index++)
        check_reg(kept[index], saved[index], kept[index] == REG_DOMAIN_EN ? 32'hFFFF : 32'hFFFF_FFFF);
    end

    // a write cut by presetn at every phase of its handshake
    for (int step = 0; step < 100; step++) begin
      old_value = 32'h0F0F_0000 + 32'(step);
      new_value = 32'hA5A5_0000 + 32'(step);
      write_reg(REG_STAMP_PRESET_LO, old_value);
      fork
        apb_access(1, REG_STAMP_PRESET_LO, new_value, value, error);
        begin
          #(1.0 + 2.23 * step);
          presetn = 1'b0;
        end
      join
      repeat (3) @(negedge pclk);
      presetn = 1'b1;
      error = 1;
      for (int attempt = 0; attempt < 4 && error; attempt++)
        apb_access(0, REG_STAMP_PRESET_LO, 32'h0, value, error);
      if (error)
        fail("register unreadable after presetn");
      if (value != old_value && value != new_value)
        fail($sformatf("write cut by presetn at step %0d left %08h", step, value));
      for (int index = 0; index < 8; index++)
        check_reg(kept[index], saved[index], kept[index] == REG_DOMAIN_EN ? 32'hFFFF : 32'hFFFF_FFFF);
      check_reg(REG_STAMP_PRESET_HI, 32'h2, 32'hFFFF_FFFF);
    end
    wait_base(300);
  endtask

  task automatic test_wrap();
    preset_counter(40'hFF_FFFF_FFFF - 40'd900);
    align_peers(0);
    bring_up(4'hF);
    traffic(80);
    fpga_sparse(16'hFFFF, 8, 20);
    wait_base(2500);
    if (stamp_now() > 40'd100_000)
      fail($sformatf("counter %010h never wrapped", stamp_now()));

    // frames take every buffered record up to a change of stamp[39:27]
    traffic(0);
    fpga_quiet();
    wait_drained(6000);
    frame_patterns(40'h0A_8000_0000, 1);
    frame_patterns(40'h00_0000_0000, 1);
    frame_patterns(40'h15_0800_0000, 0);
  endtask

  // an edge forced at a negedge is stamped with the counter two cycles on
  task automatic edge_at(logic [39:0] stamp, logic [15:0] domains);
    logic [39:0] ahead;
    do begin
      @(negedge clk_base);
      ahead = stamp - stamp_now() - 40'd2;
    end while (ahead != 0 && !ahead[39]);
    if (ahead != 0)
      fail($sformatf("edge for stamp %010h forced late", stamp));
    fpga_force = domains;
  endtask

  task automatic expect_frames(int counts [$], string where);
    wait_base(80);
    for (int link = 0; link < 4; link++) begin
      if (peer[link].frame_counts != counts)
        fail($sformatf("%s: link %0d sent frames of %p records, expected %p", where, link, peer[link].frame_counts, counts));
      peer[link].frame_counts.delete();
    end
  endtask

  task automatic frame_patterns(logic [39:0] boundary, bit idle);
    preset_counter(boundary - 40'd500);
    force_edges(16'h0001);
    wait_base(80);
    if (!capture.offset_known)
      fail("no record to fix the counter offset");
    for (int link = 0; link < 4; link++) begin
      peer[link].log_frames = 1;
      peer[link].frame_counts.delete();
    end

    // a lone record, then three of one cycle while its frame is sent
    edge_at(boundary - 300, 16'h0001);
    edge_at(boundary - 299, 16'h000E);
    expect_frames('{1, 3}, "three records behind a lone one");

    // a lone record, then two more with an idle cycle between them
    edge_at(boundary - 200, 16'h0010);
    edge_at(boundary - 199, 16'h0020);
    edge_at(boundary - 197, 16'h0040);
    expect_frames('{1, 2}, "two records with an idle cycle between");

    // the same across the boundary, where each record needs a frame of its own
    edge_at(boundary - 40'(3 - !idle), 16'h0100);
    edge_at(boundary - 40'(2 - !idle), 16'h0200);
    edge_at(boundary, 16'h0400);
    expect_frames('{1, 1, 1}, "records across a stamp[39:27] boundary");

    for (int link = 0; link < 4; link++)
      peer[link].log_frames = 0;
  endtask

  task automatic test_stale();
    logic [39:0] horizon;
    logic [31:0] status;
    int entries [4];

    align_peers(0);
    bring_up(4'hF);
    traffic(0);
    wait_base(300);

    // link 2 takes an error with its queue empty and its peer goes silent
    links_down(4'h4);
    peer[2].design_down = 0;
    peer[2].corrupt = 3;
    for (int waited = 0; waited < 400 && !peer[2].design_down; waited++)
      wait_base(1);
    peer[2].mute();
    horizon = board.promise[2];
    wait_base(100);

    // records past the frozen horizon wait
    peer[0].floor_follows = 0;
    wait_base(20);
    push(0, peer[0].floor + 10);
    push(0, peer[0].floor + 11);
    push(0, peer[0].floor + 12);
    wait_base(200);
    expect_held(0, 3, "records behind a failed link");

    // the counter runs 2^38 past that horizon
    preset_counter(horizon + 40'h40_0000_0000 + 40'd2000);
    wait_base(200);
    read_reg(link_reg(2, LINK_STATUS), status);
    if (status[8])
      fail($sformatf("link 2 horizon still valid 2^38 cycles after it, status %08h", status));
    expect_held(0, 3, "records behind a stale horizon");

    // back to the system time and link 2 comes back
    entries[2] = peer[2].run_entries;
    preset_counter(peer[0].counter + 40'd10);
    peer[2].enable();
    wait_rerun(4'h4, entries, 3000);
    wait_base(300);
    expect_held(0, 0, "records after link 2 recovered");
    link_up[2] = 1;
    up_since[2] = cycle;
    capture.active[2] = 1;
    settle_capture(4'h4);
  endtask

  function automatic logic [31:0] offset_of(int link);
    logic [39:0] difference;
    difference = peer[link].counter - capture.counter_at(cycle);
    return {{8{difference[23]}}, difference[23:0]};
  endfunction

  // software polls LINK_STATUS while it waits, printed on change when the link is traced
  task automatic watch_status(int link, int count);
    logic [31:0] value;
    longint end_cycle;
    end_cycle = cycle + count;
    while (cycle < end_cycle) begin
      read_reg(link_reg(link, LINK_STATUS), value);
      if (link == trace_link && value != status_seen)
        $display("status %0d link %0d LINK_STATUS %08h", cycle, link, value);
      status_seen = value;
    end
  endtask

  // once both ends are in RUN and the grants have passed, each end holds the other's free entries
  task automatic check_link_credits(int link, string where);
    logic [31:0] value;
    watch_status(link, 40);
    for (int waited = 0; waited < 2000 && (peer[link].state != RUN || peer[link].grant_count > 0); waited += 10)
      watch_status(link, 10);
    watch_status(link, 400);
    check_reg(link_reg(link, LINK_STATUS), 32'h3, 32'h3);
    if (peer[link].state != RUN)
      fail($sformatf("link %0d peer in state %0d %s", link, peer[link].state, where));
    if (peer[link].credits + peer[link].credit_pulses_in_flight() + board.held(link) != QUEUE_ENTRIES)
      fail($sformatf("link %0d peer holds %0d credits with %0d records held %s", link, peer[link].credits,
                     board.held(link), where));
    read_reg(link_reg(link, LINK_CREDITS), value);
    if (value != 32'(peer[link].design_credits))
      fail($sformatf("link %0d LINK_CREDITS %0d %s, peer granted %0d", link, value, where, peer[link].design_credits));
  endtask

  task automatic test_realign();
    logic [31:0] value;
    logic [31:0] expected;
    logic [39:0] before_value;
    int entries [4];

    exact_credits = 1;
    peer[0].delay = 16;
    peer[1].delay = 2;
    peer[2].delay = 4;
    peer[3].delay = 3;
    align_peers(40'h00_0045_6789);
    bring_up(4'hF);
    check_link_credits(0, "after init");

    // each link reports the peer's counter less our own, corrected for its delay
    for (int link = 0; link < 4; link++) begin
      read_reg(link_reg(link, LINK_INIT_OFFSET), value);
      @(negedge clk_base);
      expected = offset_of(link);
      if (value != expected)
        fail($sformatf("link %0d LINK_INIT_OFFSET %08h, expected %08h", link, value, expected));
    end

    // the correction is an addition, so it is exact whenever it lands
    read_reg(link_reg(0, LINK_INIT_OFFSET), value);
    counter_moving(1);
    write_reg(REG_STAMP_ADJUST, value);
    capture.offset = capture.offset + {{8{value[31]}}, value};
    counter_moved();
    @(negedge clk_base);
    if (capture.counter_at(cycle) != peer[0].counter)
      fail($sformatf("counter %010h after adjust, peers at %010h", capture.counter_at(cycle), peer[0].counter));

    // a fresh init exchange on every link now reads zero
    for (int link = 0; link < 4; link++)
      entries[link] = peer[link].run_entries;
    links_down(4'hF);
    write_ctrl(32'h0000_0FF3);
    wait_rerun(4'hF, entries, 3000);
    for (int link = 0; link < 4; link++) begin
      check_reg(link_reg(link, LINK_INIT_OFFSET), 32'h0, 32'hFFFF_FFFF);
      link_up[link] = 1;
      up_since[link] = cycle;
      capture.active[link] = 1;
    end
    settle_capture(4'hF);
    check_link_credits(0, "after a re-init");

    // the peer on the longest link restarts while both ends run
    entries[0] = peer[0].run_entries;
    restart_peer(0);
    wait_rerun(4'h1, entries, 3000);
    link_up[0] = 1;
    up_since[0] = cycle;
    settle_capture(4'h1);
    check_link_credits(0, "after a peer restart");

    // preset then adjust in consecutive transfers apply in order
    before_value = stamp_now();
    write_reg(REG_STAMP_PRESET_LO, before_value[31:0] + 32'd100);
    write_reg(REG_STAMP_PRESET_HI, {24'h0, before_value[39:32]});
    counter_moving(1);
    write_reg(REG_STAMP_CMD, 32'h1);
    write_reg(REG_STAMP_ADJUST, 32'd1000);
    capture.set_approx(before_value + 40'd1100 - 40'(cycle));
    counter_moved();
    read_reg(REG_STAMP_LO, value);
    expected = 32'(before_value) + 32'd1100;
    if (value - expected > 32'd400)
      fail($sformatf("STAMP_LO %08h after preset and adjust, expected just above %08h", value, expected));

    // restarts and re-inits under traffic, with init flits repeated on the longer links, and in every round
    // a re-init of one more link at a random phase of the peer's frames
    traffic(60);
    fpga_sparse(16'hFFFF, 15, 40);
    for (int round = 0; round < 8; round++) begin
      int link;
      link = (round % 4 == 0) ? 2 : (round % 4 == 1) ? 3 : 0;
      watch_status(link, 400);
      entries[link] = peer[link].run_entries;
      if (round % 4 == 2)
        reinit_live(link);
      else
        restart_peer(link);
      wait_rerun(4'(1 << link), entries, 3000);
      link_back(link);

      link = round % 4;
      wait_base($urandom_range(17));
      entries[link] = peer[link].run_entries;
      reinit_live(link);
      wait_rerun(4'(1 << link), entries, 3000);
      link_back(link);
    end

    // more re-inits under traffic on the farthest and the nearest link
    for (int round = 0; round < 16; round++) begin
      int link;
      link = (round % 2 == 0) ? 0 : 1;
      watch_status(link, 100 + $urandom_range(17));
      entries[link] = peer[link].run_entries;
      reinit_live(link);
      wait_rerun(4'(1 << link), entries, 3000);
      link_back(link);
    end
    wait_base(600);

    // every link lost records while it was out under traffic, and software clears dropped while it runs
    for (int link = 0; link < 4; link++) begin
      read_reg(link_reg(link, LINK_STATUS), value);
      if (!value[4])
        fail($sformatf("link %0d LINK_STATUS %08h, dropped not set after re-inits under traffic", link, value));
      clear_dropped(link);
      check_reg(link_reg(link, LINK_STATUS), 32'h3, 32'h53);
    end
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] high;
    logic [31:0] pattern;
    logic [31:0] patterns [4];
    logic [31:0] ctrl_values [4];
    logic [3:0] id_depth;
    bit error;
    bit burst_write [];
    logic [11:0] burst_addr [];
    logic [31:0] burst_data [];
    logic [31:0] burst_read [];
    bit burst_error [];

    patterns = '{32'hFFFF_FFFF, 32'hAAAA_AAAA, 32'h5555_5555, 32'h0000_0000};
    read_reg(REG_ID, value);
    id_depth = value[3:0];

    // reset values
    check_reg(REG_CTRL, 32'h0, 32'hFFFF_FFFF);
    check_reg(REG_IRQ_STATUS, 32'h0, 32'h1FFF);
    check_reg(REG_IRQ_ENABLE, 32'h0, 32'h1FFF);
    check_reg(REG_DOMAIN_EN, 32'hFFFF, 32'hFFFF_FFFF);
    overflow_check(16'h0, "reset value");
    check_reg(REG_DOMAIN_LINKS_LO, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    check_reg(REG_DOMAIN_LINKS_HI, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    check_reg(REG_STAMP_PRESET_LO, 32'h0, 32'hFFFF_FFFF);
    check_reg(REG_STAMP_PRESET_HI, 32'h0, 32'hFF);
    for (int link = 0; link < 4; link++) begin
      check_reg(link_reg(link, LINK_STATUS), 32'h0, 32'h153);
      check_reg(link_reg(link, LINK_CREDITS), 32'h0, 32'h1FF);
      check_reg(link_reg(link, LINK_DELAY), 32'h1, 32'hFF);
    end

    // unmapped offsets
    apb_access(0, 12'h040, 32'h0, value, error);
    if (!error || value != 0)
      fail($sformatf("unmapped read gave %08h, pslverr %0d", value, error));
    apb_access(1, 12'h0FC, 32'hFFFF_FFFF, value, error);
    if (!error)
      fail("unmapped write without pslverr");
    apb_access(0, 12'h180, 32'h0, value, error);
    if (!error)
      fail("read past the link registers without pslverr");

    // read-write registers hold what was written
    write_reg(REG_STAMP_PRESET_LO, 32'hDEAD_BEEF);
    write_reg(REG_STAMP_PRESET_HI, 32'hFFFF_FF5A);
    write_reg(REG_DOMAIN_EN, 32'h0000_A5C3);
    write_reg(REG_DOMAIN_LINKS_LO, 32'h1234_5678);
    write_reg(REG_DOMAIN_LINKS_HI, 32'h9ABC_DEF0);
    write_reg(REG_IRQ_ENABLE, 32'h0000_1ABC);
    write_reg(link_reg(3, LINK_DELAY), 32'h0000_0007);
    check_reg(REG_STAMP_PRESET_LO, 32'hDEAD_BEEF, 32'hFFFF_FFFF);
    check_reg(REG_STAMP_PRESET_HI, 32'h5A, 32'hFF);
    check_reg(REG_DOMAIN_EN, 32'hA5C3, 32'hFFFF);
    check_reg(REG_DOMAIN_LINKS_LO, 32'h1234_5678, 32'hFFFF_FFFF);
    check_reg(REG_DOMAIN_LINKS_HI, 32'h9ABC_DEF0, 32'hFFFF_FFFF);
    check_reg(REG_IRQ_ENABLE, 32'h1ABC, 32'h1FFF);
    check_reg(link_reg(3, LINK_DELAY), 32'h7, 32'hFF);
    write_ctrl(32'h0000_0F03);
    check_reg(REG_CTRL, 32'h0000_0003, 32'hFFF);
    write_ctrl(32'h0);
    write_reg(REG_DOMAIN_EN, 32'hFFFF);
    write_reg(REG_DOMAIN_LINKS_LO, 32'hFFFF_FFFF);
    write_reg(REG_DOMAIN_LINKS_HI, 32'hFFFF_FFFF);
    write_reg(REG_IRQ_ENABLE, 32'h0);
    write_reg(link_reg(3, LINK_DELAY), 32'h1);

    // every bit of every read-write field, and nothing outside the fields
    foreach (patterns[index]) begin
      pattern = patterns[index];
      write_reg(REG_IRQ_ENABLE, pattern);
      write_reg(REG_STAMP_PRESET_LO, pattern);
      write_reg(REG_STAMP_PRESET_HI, pattern);
      write_reg(REG_DOMAIN_EN, pattern);
      write_reg(REG_DOMAIN_LINKS_LO, pattern);
      write_reg(REG_DOMAIN_LINKS_HI, ~pattern);
      for (int link = 0; link < 4; link++)
        write_reg(link_reg(link, LINK_DELAY), pattern ^ 32'(link));
      check_full(REG_IRQ_ENABLE, pattern & 32'h1FFF);
      check_full(REG_STAMP_PRESET_LO, pattern);
      check_full(REG_STAMP_PRESET_HI, pattern & 32'hFF);
      check_full(REG_DOMAIN_EN, pattern & 32'hFFFF);
      check_full(REG_DOMAIN_LINKS_LO, pattern);
      check_full(REG_DOMAIN_LINKS_HI, ~pattern);
      for (int link = 0; link < 4; link++)
        check_full(link_reg(link, LINK_DELAY), (pattern ^ 32'(link)) & 32'hFF);
    end
    ctrl_values = '{32'hFFFF_F0F3, 32'h0000_0052, 32'h0000_00A1, 32'h0};
    foreach (ctrl_values[index]) begin
      write_ctrl(ctrl_values[index]);
      for (int link = 0; link < 4; link++)
        peer[link].design_restarted();
      check_full(REG_CTRL, ctrl_values[index] & 32'hF3);
    end

    // read-only and write-only registers ignore writes, and write-only ones read 0
    write_reg(REG_ID, 32'hFFFF_FFFF);
    check_full(REG_ID, id_value(int'(id_depth)));
    write_reg(REG_STAMP_HI, 32'hFFFF_FFFF);
    check_full(REG_STAMP_HI, 32'h0);
    check_full(REG_STAMP_CMD, 32'h0);
    check_full(REG_STAMP_ADJUST, 32'h0);
    write_reg(REG_RELEASED, 32'hFFFF_FFFF);
    write_reg(REG_CAPTURED, 32'h5555_5555);
    check_full(REG_RELEASED, 32'h0);
    check_full(REG_CAPTURED, 32'h0);
    write_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    overflow_write(32'hAAAA_AAAA);
    check_full(REG_IRQ_STATUS, 32'h0);
    overflow_check(16'h0, "after a write of AAAA_AAAA");
    for (int link = 0; link < 4; link++) begin
      for (int offset = 'h00; offset <= 'h1C; offset += 4)
        if (offset != LINK_DELAY)
          write_reg(link_reg(link, offset), 32'hFFFF_FFFF);
      check_full(link_reg(link, LINK_STATUS), 32'h0);
      check_full(link_reg(link, LINK_CREDITS), 32'h0);
      check_full(link_reg(link, LINK_HORIZON_LO), 32'h0);
      check_full(link_reg(link, LINK_HORIZON_HI), 32'h0);
      check_full(link_reg(link, LINK_INIT_OFFSET), 32'h0);
      check_full(link_reg(link, LINK_TX_RECORDS), 32'h0);
      check_full(link_reg(link, LINK_RX_RECORDS), 32'h0);
    end

    // back to back, with psel held between transfers
    burst_write = '{1, 1, 0, 1, 0, 0, 0};
    burst_addr = '{REG_STAMP_PRESET_LO, REG_DOMAIN_LINKS_LO, REG_STAMP_PRESET_LO, REG_STAMP_PRESET_LO,
                   REG_DOMAIN_LINKS_LO, REG_STAMP_PRESET_LO, 12'h044};
    burst_data = '{32'h1357_9BDF, 32'hECA8_6420, 32'hFFFF_FFFF, 32'h0246_8ACE, 32'h0, 32'h0, 32'h0};
    apb_burst(burst_write, burst_addr, burst_data, burst_read, burst_error);
    foreach (burst_addr[index])
      if (burst_error[index] != (index == 6))
        fail($sformatf("back-to-back transfer %0d pslverr %0d", index, burst_error[index]));
    if (burst_read[2] != 32'h1357_9BDF || burst_read[4] != 32'hECA8_6420 || burst_read[5] != 32'h0246_8ACE ||
        burst_read[6] != 32'h0)
      fail($sformatf("back-to-back reads %08h %08h %08h %08h", burst_read[2], burst_read[4], burst_read[5], burst_read[6]));
    write_reg(REG_STAMP_PRESET_LO, 32'h0);
    write_reg(REG_STAMP_PRESET_HI, 32'h0);
    write_reg(REG_IRQ_ENABLE, 32'h0);
    write_reg(REG_DOMAIN_EN, 32'hFFFF);
    write_reg(REG_DOMAIN_LINKS_LO, 32'hFFFF_FFFF);
    write_reg(REG_DOMAIN_LINKS_HI, 32'hFFFF_FFFF);
    for (int link = 0; link < 4; link++)
      write_reg(link_reg(link, LINK_DELAY), 32'h1);

    // the counter runs, presets and latches its high byte on a STAMP_LO read
    preset_counter(40'h5A_FFFF_FF00);
    read_reg(REG_STAMP_LO, value);
    read_reg(REG_STAMP_HI, high);
    if (high[7:0] != 8'h5A && high[7:0] != 8'h5B)
      fail($sformatf("STAMP_HI %02h after preset to 5A_FFFF_FF00", high[7:0]));
    if ({high[7:0], value} - 40'h5A_FFFF_FF00 > 40'd400)
      fail($sformatf("counter %02h_%08h after preset to 5A_FFFF_FF00", high[7:0], value));
    wait_base(300);
    check_reg(REG_STAMP_HI, high, 32'hFF);
    read_reg(REG_STAMP_LO, value);
    check_reg(REG_STAMP_HI, 32'h5B, 32'hFF);

    // only a read of STAMP_LO latches the high byte, a write to it is ignored
    preset_counter(40'h37_FFFF_FD00);
    read_reg(REG_STAMP_LO, value);
    if (value < 32'hFFFF_FD00)
      fail($sformatf("STAMP_LO %08h after preset to 37_FFFF_FD00", value));
    wait_base(900);
    write_reg(REG_STAMP_LO, 32'h0000_0000);
    check_full(REG_STAMP_HI, 32'h37);
    read_reg(REG_STAMP_LO, value);
    check_full(REG_STAMP_HI, 32'h38);
    write_reg(REG_STAMP_LO, 32'hFFFF_FFFF);
    check_full(REG_STAMP_HI, 32'h38);

    // disabled domains and links with no mask capture nothing
    align_peers(0);
    bring_up(4'hF);
    write_reg(REG_DOMAIN_EN, 32'h0000_FF00);
    cfg_domain_en = 16'hFF00;
    set_links(32'h0000_0000, 32'h8421_8421);
    fpga_sparse(16'hFFFF, 10, 25);
    wait_base(1500);
    fpga_quiet();
    read_reg(REG_CAPTURED, value);
    if (value != 32'(edges_captured))
      fail($sformatf("CAPTURED %0d, expected %0d", value, edges_captured));
    write_reg(REG_DOMAIN_EN, 32'hFFFF);
    cfg_domain_en = 16'hFFFF;
    set_links(32'hFFFF_FFFF, 32'hFFFF_FFFF);

    // an init flit with a reserved bit set is no code: the link falls back to INIT1 and stays there
    for (int round = 0; round < 4; round++)
      reserved_codes(round);

    traffic(40);
    fpga_sparse(16'hFFFF, 15, 30);
    wait_base(1000);
  endtask

  task automatic reserved_codes(int round);
    int entries [4];
    int answers [4];
    logic [31:0] offsets [4];
    for (int link = 0; link < 4; link++) begin
      entries[link] = peer[link].run_entries;
      read_reg(link_reg(link, LINK_INIT_OFFSET), offsets[link]);
    end
    links_down(4'hF);
    for (int link = 0; link < 4; link++) begin
      peer[link].code_reserved = 4'(1 << ((link + round) % 4));
      peer[link].restart();
    end
    wait_base(60);
    for (int link = 0; link < 4; link++)
      answers[link] = peer[link].design_init2_count;
    wait_base(240);
    for (int link = 0; link < 4; link++) begin
      check_reg(link_reg(link, LINK_STATUS), 32'h1, 32'h3);
      check_full(link_reg(link, LINK_INIT_OFFSET), offsets[link]);
      if (peer[link].design_init2_count != answers[link])
        fail($sformatf("link %0d answered init flits with reserved bits %h", link, peer[link].code_reserved));
      peer[link].code_reserved = 4'h0;
    end
    wait_rerun(4'hF, entries, 2000);
    for (int link = 0; link < 4; link++) begin
      link_up[link] = 1;
      up_since[link] = cycle;
    end
    settle_capture(4'hF);
  endtask

  // LINK_STATUS.rx_lost
  localparam int LOST_QUEUE = 40;

  function automatic string cycle_text(string base, int offset);
    if (offset == 0)
      return base;
    return $sformatf("%s %s %0d", base, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  task automatic plant(int link, longint at);
    if (at <= cycle)
      fail($sformatf("%s: flit for cycle %0d planned in cycle %0d", case_name, at, cycle));
    planted[link].push_back(at);
  endtask

  // the bit of one link against the case and the model, the read judged at its performing edge
  task automatic lost_check(int link, bit expected, string where);
    logic [31:0] value;
    longint started;
    int model;
    started = cycle;
    read_reg(link_reg(link, LINK_STATUS), value);
    model = lost_read(link, started);
    if (model != int'(expected))
      fail($sformatf("%s: the model gives rx_lost %0d for link %0d at edge %0d, the case %0d", where, model, link,
                     bridge.performing(apb_setup_edge, 0), expected));
    if (value[6] !== expected)
      fail($sformatf("%s: link %0d LINK_STATUS %08h at edge %0d, rx_lost expected %0d", where, link, value,
                     bridge.performing(apb_setup_edge, 0), expected));
  endtask

  task automatic lost_check_at(int link, longint setup, bit expected, string where);
    wait_setup(setup);
    lost_check(link, expected, where);
    expect_setup(setup, "LINK_STATUS read");
  endtask

  task automatic lost_all(logic [3:0] expected, string where);
    for (int link = 0; link < 4; link++)
      lost_check(link, expected[link], where);
  endtask

  task automatic lost_write(int link, logic [31:0] value);
    longint performed;
    write_reg(link_reg(link, LINK_STATUS), value);
    performed = bridge.performing(apb_setup_edge, 1);
    if (value[4])
      board.dropped_cleared(link);
    if (value[6])
      board.lost_clear(link, performed, performed);
  endtask

  task automatic lost_write_at(int link, longint setup, logic [31:0] value);
    wait_setup(setup);
    lost_write(link, value);
    expect_setup(setup, "LINK_STATUS write");
  endtask

  // link_en of one link written at the next pclk edge, whose performing edge comes back
  task automatic lost_ctrl(int link, bit enable, output longint performed);
    longint setup;
    setup = pclk_last() + 1;
    performed = bridge.performing(setup, 1);
    write_ctrl(enable ? ctrl_value | (32'h10 << link) : ctrl_value & ~(32'h10 << link));
    if (ctrl_edge != performed || apb_setup_edge != setup)
      fail($sformatf("%s: CTRL write planned at edge %0d performed at %0d", case_name, performed, ctrl_edge));
  endtask

  // INIT1 entry, from the first INIT1 at the tx pins
  task automatic lost_watch(int link, longint from);
    watch_link = link;
    watch_from = from;
    watch_init = -1;
    watch_credits.delete();
    watch_codes.delete();
    watch_code_flits.delete();
  endtask

  task automatic lost_entered(longint enter, string where);
    for (int waited = 0; waited < 400 && watch_init < 0; waited += 5)
      wait_base(5);
    if (watch_init != enter)
      fail($sformatf("%s: link %0d entered INIT1 at edge %0d, expected %0d", where, watch_link, watch_init, enter));
    watch_link = -1;
  endtask

  // a link disabled at this end only while its peer stays in RUN and sends bounds
  task automatic lost_one_end(int link);
    longint performed;
    link_up[link] = 0;
    capture.active[link] = 0;
    capture.lenient[link] = 1;
    capture.flush(link);
    lost_ctrl(link, 0, performed);
    wait_base(100);
    lost_all(4'(1 << link), $sformatf("link %0d disabled at this end", link));
    peer[link].mute();
    peer[link].flush_records();
    wait_base(10);
    lost_write(link, 32'h10);
    lost_all(4'(1 << link), $sformatf("link %0d after a write of 0", link));
    lost_write(link, 32'h40);
    lost_all(4'h0, $sformatf("link %0d after a write of 1", link));
  endtask

  // the queue of the toggled link holds LOST_QUEUE records at rest, replay held, then link_en is cleared and set
  // again `distance` cycles later, during the discard or at e - 1, with a flit in cycle e + `offset`
  task automatic lost_waiting(int distance, int offset, string where);
    longint clear_setup;
    longint set_setup;
    longint performed;
    longint last;
    logic [39:0] stamp;
    int entries [4];

    stamp = peer[TOGGLED].floor;
    for (int index = 0; index < LOST_QUEUE; index++)
      peer[TOGGLED].push(stamp + 40'(index), 4'($urandom_range(15)), 1'($urandom_range(1)), $urandom());
    wait_held(TOGGLED, LOST_QUEUE, 1500);
    expect_held(TOGGLED, LOST_QUEUE, where);
    hold_peer(TOGGLED);
    lost_write(TOGGLED, 32'h50);

    setup_pair(pclk_last() + 3, distance, 1, clear_setup, set_setup);
    wait_setup(clear_setup);
    lost_ctrl(TOGGLED, 0, performed);
    peer[TOGGLED].mute();
    peer[TOGGLED].flush_records();
    last = board.discard_end[TOGGLED];
    if (last != performed + 1 + LOST_QUEUE)
      fail($sformatf("%s: last discard at edge %0d after a clear at %0d, expected %0d", where, last, performed,
                     performed + 1 + LOST_QUEUE));
    plant(TOGGLED, last + offset);
    lost_watch(TOGGLED, performed + 3);
    wait_setup(set_setup);
    lost_ctrl(TOGGLED, 1, performed);
    lost_entered(last + 1, where);
    wait_base(10);
    lost_check(TOGGLED, offset < 0, where);

    entries[TOGGLED] = peer[TOGGLED].run_entries;
    peer[TOGGLED].hold_tx = 0;
    peer[TOGGLED].hold_bounds = 0;
    peer[TOGGLED].enable();
    wait_rerun(4'(1 << TOGGLED), entries, 2000);
    lost_check(TOGGLED, offset < 0, $sformatf("%s, back in RUN", where));
  endtask

  task automatic test_lost();
    longint setup;
    longint planned;
    longint performed;
    int distance;
    int entries [4];

    case_name = "rx_lost";
    if (!link_up[0] && !link_up[1] && !link_up[2] && !link_up[3]) begin
      align_peers(0);
      bring_up(4'hF);
    end
    traffic(30);
    fpga_sparse(16'hFFFF, 20, 40);
    calibrate_bridge();
    exact_rule = 1;
    wait_base(400);
    lost_all(4'h0, "every link through INIT1 and INIT2 into RUN, with traffic");

    // each link on its own, its peer in RUN sending bounds, and back in RUN through INIT1 and INIT2
    fpga_quiet();
    traffic(0);
    wait_drained(3000);
    for (int link = 0; link < 4; link++) begin
      lost_one_end(link);
      enable_links(4'(1 << link), ctrl_value | (32'h10 << link));
      settle_capture(4'(1 << link));
      lost_all(4'h0, $sformatf("link %0d back in RUN", link));
    end

    // the toggled link disabled, its peer silent
    link_up[TOGGLED] = 0;
    capture.active[TOGGLED] = 0;
    capture.lenient[TOGGLED] = 1;
    capture.flush(TOGGLED);
    peer[TOGGLED].hold_tx = 1;
    peer[TOGGLED].hold_bounds = 1;
    lost_ctrl(TOGGLED, 0, performed);
    peer[TOGGLED].mute();
    peer[TOGGLED].flush_records();
    peer[TOGGLED].design_restarted();
    wait_base(20);
    lost_write(TOGGLED, 32'h50);
    lost_check(TOGGLED, 0, "toggled link silent");

    // a flit in cycle T sets the bit at edge T + 2: reads at T + 2 and T + 3
    for (int offset = 2; offset <= 3; offset++) begin
      setup = pclk_last() + 2;
      plant(TOGGLED, bridge.performing(setup, 0) - offset);
      lost_check_at(TOGGLED, setup, offset == 3, $sformatf("read at edge T + %0d", offset));
      wait_base(10);
      lost_write(TOGGLED, 32'h40);
    end

    // a write of 1 at edge C against a flit in cycle C - 3, C - 2 and C - 1, and a write of 0 at C against
    // one in C - 3
    for (int offset = 3; offset >= 0; offset--) begin
      setup = pclk_last() + 2;
      plant(TOGGLED, bridge.performing(setup, 1) - (offset == 0 ? 3 : offset));
      lost_write_at(TOGGLED, setup, offset == 0 ? 32'h10 : 32'h40);
      wait_base(10);
      lost_check(TOGGLED, offset != 3, offset == 0 ? "write of 0 at C, flit in C - 3" :
                 $sformatf("write of 1 at C, flit in %s", cycle_text("C", -offset)));
      lost_write(TOGGLED, 32'h40);
    end

    // link_en set at edge P with nothing to discard, with a flit in cycle P - 2 to P + 1
    for (int offset = -2; offset <= 1; offset++) begin
      setup = pclk_last() + 1;
      planned = bridge.performing(setup, 1);
      plant(TOGGLED, planned + offset);
      lost_watch(TOGGLED, cycle);
      lost_ctrl(TOGGLED, 1, performed);
      lost_entered(performed + 1, $sformatf("link_en set, flit in %s", cycle_text("P", offset)));
      wait_base(10);
      lost_check(TOGGLED, offset < 0, $sformatf("link_en set, flit in %s", cycle_text("P", offset)));

      // link_en cleared at edge P from INIT1, the same flits
      wait_base(20);
      lost_write(TOGGLED, 32'h40);
      setup = pclk_last() + 1;
      planned = bridge.performing(setup, 1);
      plant(TOGGLED, planned + offset);
      lost_ctrl(TOGGLED, 0, performed);
      peer[TOGGLED].design_restarted();
      wait_base(10);
      lost_check(TOGGLED, offset >= 0, $sformatf("link_en cleared, flit in %s", cycle_text("P", offset)));
      lost_write(TOGGLED, 32'h40);
    end

    // link_en set while the discard runs, with flits in cycles e - 1 and e, and set at edge e - 1 itself
    entries[TOGGLED] = peer[TOGGLED].run_entries;
    peer[TOGGLED].hold_tx = 0;
    peer[TOGGLED].hold_bounds = 0;
    lost_watch(TOGGLED, cycle);
    lost_ctrl(TOGGLED, 1, performed);
    lost_entered(performed + 1, "toggled link back");
    peer[TOGGLED].enable();
    wait_rerun(4'(1 << TOGGLED), entries, 2000);
    write_ctrl(ctrl_value & ~32'h2);
    distance = 24;
    while (!bridge.reachable(distance))
      distance++;
    lost_waiting(distance, -1, "link_en set during the discard, flit in e - 1");
    lost_waiting(distance, 0, "link_en set during the discard, flit in e");
    if (!bridge.reachable(LOST_QUEUE))
      fail($sformatf("the bridge places no writes %0d cycles apart", LOST_QUEUE));
    lost_waiting(LOST_QUEUE, -1, "link_en set at e - 1, flit in e - 1");
    lost_waiting(LOST_QUEUE, 0, "link_en set at e - 1, flit in e");
    write_ctrl(ctrl_value | 32'h2);
    link_up[TOGGLED] = 1;
    up_since[TOGGLED] = cycle;
    settle_capture(4'(1 << TOGGLED));

    // presetn leaves the bit, set here on link 3
    lost_one_end(3);
    plant(3, cycle + 5);
    wait_base(20);
    lost_check(3, 1, "link 3 before presetn");
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    wait_base(40);
    lost_check(3, 1, "link 3 after presetn");

    // rst_n clears it, and after its rise in cycle R a flit in cycle R + 1 is not taken and one in R + 2 is
    for (int link = 0; link < 4; link++) begin
      peer[link].mute();
      peer[link].flush_records();
    end
    wait_base(20);
    for (int offset = 1; offset <= 2; offset++) begin
      base_reset_fall();
      wait_base(20);
      @(negedge clk_base);
      rst_n = 1'b1;
      board.reset_released(cycle);
      capture.set_approx(-40'(cycle + 2));
      configure_defaults();
      plant(1, cycle + offset);
      wait_base(60);
      lost_all(offset == 2 ? 4'b0010 : 4'b0000, $sformatf("after rst_n, flit in %s", cycle_text("R", offset)));
    end
  endtask

  // OVERFLOW.unsent and DOMAIN_EN.queued
  localparam int HELD = 3;
  localparam int AHEAD = 2;
  localparam int SHARING = 5;
  localparam int ROUND_REACH = 60;

  localparam int PROBE_QUEUED = 0;
  localparam int PROBE_OVERFLOW = 1;
  localparam int PROBE_CLEAR = 2;
  localparam int PROBE_LINKS = 3;

  function automatic logic [31:0] links_low_with(int domain, logic [3:0] mask);
    logic [31:0] value;
    value = cfg_links[7:0];
    value[4 * domain +: 4] = mask;
    return value;
  endfunction

  task automatic queued_read(output logic [15:0] queued, input string where);
    logic [31:0] value;
    read_reg(REG_DOMAIN_EN, value);
    if (value[15:0] !== cfg_domain_en)
      fail($sformatf("%s: DOMAIN_EN %08h, enable expected %04h", where, value, cfg_domain_en));
    queued = value[31:16];
  endtask

  // single edges of the domain on held link 0, until one waits in the domain's queue
  task automatic fill_until_queued(int domain, string where);
    logic [15:0] queued;
    for (int tries = 0; tries < 40; tries++) begin
      force_edges(16'(1 << domain));
      wait_base(40);
      queued_read(queued, where);
      if (queued[domain])
        return;
    end
    fail($sformatf("%s: domain %0d never waits for link 0", where, domain));
  endtask

  task automatic links_running();
    if (!link_up[0] && !link_up[1] && !link_up[2] && !link_up[3]) begin
      align_peers(0);
      bring_up(4'hF);
    end
  endtask

  // link 0's peer grants credits only as the case hands them out, and HELD's edges use up what the design holds
  task automatic hold_link0();
    peer[0].drain_percent = 0;
    peer[0].withhold = 1;
    set_links(32'h2222_1122, 32'h2222_2222);
    for (int tries = 0; tries < 400 && peer[0].design_credits > 3; tries++) begin
      force_edges(16'(1 << HELD));
      wait_base(6);
    end
    wait_base(40);
  endtask

  task automatic grant_link0(int count);
    peer[0].occupancy -= count;
    peer[0].grant_count += count;
    peer[0].withhold = 0;
  endtask

  // one round: link 0 held with a record of HELD waiting, behind one of AHEAD with HELD's link already taken
  // when `behind`. one credit goes out at cycle `release_at` and the probe's access performs `offset` edges
  // later. a read returns its value, a write the unsent field read after it.
  task automatic unsent_round(bit behind, int probe, int offset, output logic [31:0] value, output longint release_at);
    longint setup;
    longint performed;
    bit write;
    logic [31:0] word;
    logic [11:0] address;
    logic [15:0] queued;

    set_links(32'h2222_1122, 32'h2222_2222);
    if (behind) begin
      fill_until_queued(AHEAD, "round setup");
      force_edges(16'(1 << HELD));
      wait_base(20);
      queued_read(queued, "round setup");
      if (queued[AHEAD] !== 1'b1 || queued[HELD] !== 1'b1)
        fail($sformatf("round setup: DOMAIN_EN.queued %04h, domains %0d and %0d expected", queued, AHEAD, HELD));
      set_links(links_low_with(HELD, 4'h0), cfg_links[15:8]);
    end else begin
      fill_until_queued(HELD, "round setup");
    end

    write = probe == PROBE_CLEAR || probe == PROBE_LINKS;
    address = probe == PROBE_QUEUED ? REG_DOMAIN_EN : probe == PROBE_LINKS ? REG_DOMAIN_LINKS_LO : REG_OVERFLOW;
    word = probe == PROBE_CLEAR ? 32'(1 << (16 + HELD)) : probe == PROBE_LINKS ? links_low_with(HELD, 4'h0) : 32'h0;
    setup = pclk_last() + 4;
    while (bridge.performing(setup, write) - offset < cycle + 8)
      setup++;
    performed = bridge.performing(setup, write);
    release_at = performed - offset;
    fork
      begin
        while (cycle < release_at - 1)
          @(negedge clk_base);
        grant_link0(1);
      end
      begin
        wait_setup(setup);
        if (write)
          write_reg(address, word);
        else
          read_reg(address, value);
        expect_setup(setup, "round access");
      end
    join
    if (probe == PROBE_LINKS)
      cfg_links[HELD] = 4'h0;
    wait_base(ROUND_REACH);
    if (write) begin
      read_reg(REG_OVERFLOW, value);
      value = value >> 16;
    end
  endtask

  // a lost record is no longer owed by link 0, and the field is cleared for the next round
  task automatic round_settle(bit lost);
    longint started;
    longint first;
    longint last;
    if (lost)
      void'(capture.expected[0].pop_back());
    started = cycle;
    write_reg(REG_OVERFLOW, 32'hFFFF_0000);
    access_edges(started, 1, first, last);
    for (int domain = 0; domain < 16; domain++)
      board.unsent_clear(domain, first, last);
  endtask

  // the first offset from `from` at which the round's bit changes from `start_value`
  task automatic round_sweep(bit behind, int probe, int bit_index, bit start_value, int from, output int found);
    logic [31:0] value;
    longint release_at;
    found = -1;
    for (int offset = from; offset < from + ROUND_REACH - 10; offset++) begin
      unsent_round(behind, probe, offset, value, release_at);
      board.unsent_maybe(HELD, release_at, release_at + ROUND_REACH);
      round_settle(behind);
      if (value[bit_index] !== start_value) begin
        found = offset;
        return;
      end
    end
    fail($sformatf("%s: round bit %0d stays %0d", case_name, bit_index, start_value));
  endtask

  task automatic test_unsent();
    logic [31:0] value;
    logic [31:0] captured;
    logic [31:0] sent;
    logic [15:0] queued;
    longint release_at;
    longint issue;
    int found;
    int edges;

    case_name = "unsent";
    links_running();
    traffic(0);
    fpga_quiet();
    calibrate_bridge();
    wait_drained(3000);
    queued_read(queued, "idle");
    if (queued != 16'h0)
      fail($sformatf("idle: DOMAIN_EN.queued %04h", queued));
    hold_link0();
    read_reg(REG_CAPTURED, captured);
    edges = edges_captured - int'(captured);

    // a record of HELD waits for link 0 behind one of AHEAD while its link is taken, then one credit lets both go
    unsent_round(1, PROBE_OVERFLOW, ROUND_REACH, value, release_at);
    void'(capture.expected[0].pop_back());
    board.unsent_issued(HELD, release_at, release_at + ROUND_REACH);
    if (value[16 + HELD] !== 1'b1)
      fail($sformatf("unsent: OVERFLOW %08h after a record left with an empty mask", value));
    read_reg(REG_CAPTURED, captured);
    if (captured != 32'(edges_captured - edges))
      fail($sformatf("unsent: CAPTURED %0d, expected %0d", captured, edges_captured - edges));
    read_reg(link_reg(0, LINK_TX_RECORDS), sent);
    if (sent != 32'(peer[0].records_rx - sent_base[0]))
      fail($sformatf("unsent: LINK_TX_RECORDS %0d, the peer of link 0 received %0d", sent,
                     peer[0].records_rx - sent_base[0]));

    // writes of 0 and to [15:0] leave the bit, a write of 1 clears it
    overflow_write(32'h0);
    overflow_read(value, "write of 0");
    if (value[16 + HELD] !== 1'b1)
      fail($sformatf("write of 0: OVERFLOW %08h", value));
    overflow_write(32'h0000_FFFF);
    overflow_read(value, "write to [15:0]");
    if (value[16 + HELD] !== 1'b1)
      fail($sformatf("write to [15:0]: OVERFLOW %08h", value));
    overflow_write(32'(1 << (16 + HELD)));
    overflow_check(16'h0, "write of 1");

    // the issue edge I from the queue, where a read at I shows the record and one at I + 1 does not
    round_sweep(1, PROBE_QUEUED, 16 + HELD, 1, 0, found);
    issue = found - 1;
    $display("unsent: the record behind issues %0d edges after its credit", issue);

    // the bit sets at I + 1, so a read there returns 0 and one at I + 2 returns 1
    for (int offset = 1; offset <= 2; offset++) begin
      unsent_round(1, PROBE_OVERFLOW, int'(issue) + offset, value, release_at);
      if (value[16 + HELD] !== (offset == 2))
        fail($sformatf("unsent: read at I + %0d gives OVERFLOW %08h", offset, value));
      board.unsent_issued(HELD, release_at + issue, release_at + issue);
      round_settle(1);
    end

    // a clear at I, I + 1 and I + 2 against the set at I + 1, which wins
    for (int offset = 0; offset <= 2; offset++) begin
      unsent_round(1, PROBE_CLEAR, int'(issue) + offset, value, release_at);
      board.unsent_issued(HELD, release_at + issue, release_at + issue);
      board.unsent_clear(HELD, release_at + issue + offset, release_at + issue + offset);
      if (value[HELD] !== (offset < 2))
        fail($sformatf("unsent: clear at I + %0d leaves unsent %04h", offset, value[15:0]));
      overflow_read(value, $sformatf("clear at I + %0d", offset));
      round_settle(1);
    end

    // HELD alone on link 0: its issue edge, then DOMAIN_LINKS written at I - 1, I and I + 1
    round_sweep(0, PROBE_QUEUED, 16 + HELD, 1, 0, found);
    issue = found - 1;
    for (int offset = -1; offset <= 1; offset++) begin
      unsent_round(0, PROBE_LINKS, int'(issue) + offset, value, release_at);
      if (value[HELD] !== (offset < 0))
        fail($sformatf("unsent: DOMAIN_LINKS written at I %s gives unsent %04h", offset < 0 ? "- 1" :
                       offset == 0 ? "" : "+ 1", value[15:0]));
      if (offset < 0)
        board.unsent_issued(HELD, release_at + issue, release_at + issue);
      round_settle(offset < 0);
      overflow_check(16'h0, "after DOMAIN_LINKS at the issue edge");
    end

    // presetn keeps the bit, rst_n clears it
    unsent_round(1, PROBE_OVERFLOW, ROUND_REACH, value, release_at);
    void'(capture.expected[0].pop_back());
    board.unsent_issued(HELD, release_at, release_at + ROUND_REACH);
    set_links(32'hFFFF_FFFF, 32'hFFFF_FFFF);
    peer[0].drain_percent = 100;
    peer[0].withhold = 0;
    wait_drained(3000);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    wait_base(40);
    overflow_read(value, "after presetn");
    if (value[16 + HELD] !== 1'b1)
      fail($sformatf("unsent: OVERFLOW %08h after presetn", value));
    base_reset_fall();
    wait_base(20);
    @(negedge clk_base);
    rst_n = 1'b1;
    board.reset_released(cycle);
    capture.set_approx(-40'(cycle + 2));
    configure_defaults();
    wait_base(20);
    overflow_check(16'h0, "after rst_n");
  endtask

  // domains HELD and SHARING on link 0 alone, link 0 held without credit: removing HELD's link while its
  // record waits loses it, and the software rule loses nothing
  task automatic test_unsent_drain();
    logic [31:0] value;
    logic [15:0] queued;
    int polls;
    longint started;

    case_name = "unsent_drain";
    links_running();
    traffic(0);
    fpga_quiet();
    calibrate_bridge();
    wait_drained(3000);
    hold_link0();
    set_links(32'h2212_1222, 32'h2222_2222);

    // the last link removed while the record waits
    fill_until_queued(HELD, "last link removed early");
    force_edges(16'(1 << SHARING));
    wait_base(20);
    write_reg(REG_DOMAIN_EN, 32'(16'hFFFF & ~(16'h1 << HELD)));
    cfg_domain_en[HELD] = 1'b0;
    queued_read(queued, "DOMAIN_EN cleared");
    if (!queued[HELD])
      fail($sformatf("unsent_drain: DOMAIN_EN.queued %04h while link 0 holds the record", queued));
    started = cycle;
    set_links(links_low_with(HELD, 4'h0), cfg_links[15:8]);
    wait_base(20);
    for (int index = capture.expected[0].size() - 1; index >= 0; index--)
      if (capture.expected[0][index].domain == HELD) begin
        capture.expected[0].delete(index);
        break;
      end
    board.unsent_issued(HELD, started, cycle);
    overflow_read(value, "last link removed early");
    if (value[16 + HELD] !== 1'b1)
      fail($sformatf("unsent_drain: OVERFLOW %08h after the last link went with a record waiting", value));
    overflow_write(32'hFFFF_0000);

    // the rule: DOMAIN_EN cleared, queued polled until 0 while link 0 gets credit again, then the link removed
    write_reg(REG_DOMAIN_EN, 32'hFFFF);
    cfg_domain_en = 16'hFFFF;
    set_links(links_low_with(HELD, 4'h1), cfg_links[15:8]);
    fill_until_queued(HELD, "the rule");
    write_reg(REG_DOMAIN_EN, 32'(16'hFFFF & ~(16'h1 << HELD)));
    cfg_domain_en[HELD] = 1'b0;
    polls = 0;
    do begin
      queued_read(queued, "the rule");
      polls++;
      if (polls == 4) begin
        peer[0].drain_percent = 100;
        peer[0].withhold = 0;
      end
    end while (queued[HELD] && polls < 200);
    if (polls < 5)
      fail($sformatf("unsent_drain: DOMAIN_EN.queued[%0d] fell after %0d polls with link 0 held", HELD, polls));
    set_links(links_low_with(HELD, 4'h0), cfg_links[15:8]);
    wait_drained(3000);
    overflow_check(16'h0, "the rule");
    write_reg(REG_DOMAIN_EN, 32'hFFFF);
    cfg_domain_en = 16'hFFFF;
    set_links(32'hFFFF_FFFF, 32'hFFFF_FFFF);
  endtask

  // CTRL clears link_en[N] and writes reinit[N] at edge P while link N runs: the flit of cycle P - 1 is neither
  // taken nor counted
  task automatic test_reinit_clear();
    longint setup;
    longint planned;
    int entries [4];

    case_name = "reinit_clear";
    links_running();
    traffic(0);
    fpga_quiet();
    calibrate_bridge();
    exact_rule = 1;
    wait_drained(3000);
    hold_peer(TOGGLED);
    write_reg(REG_IRQ_STATUS, 32'hFFF);
    lost_write(TOGGLED, 32'h50);
    lost_check(TOGGLED, 0, "reinit_clear, before");

    link_up[TOGGLED] = 0;
    capture.active[TOGGLED] = 0;
    capture.lenient[TOGGLED] = 1;
    capture.flush(TOGGLED);
    setup = pclk_last() + 1;
    planned = bridge.performing(setup, 1);
    plant(TOGGLED, planned - 1);
    write_ctrl(ctrl_value & ~(32'h10 << TOGGLED) | (32'h100 << TOGGLED));
    if (ctrl_edge != planned)
      fail($sformatf("reinit_clear: CTRL write planned at edge %0d performed at %0d", planned, ctrl_edge));
    peer[TOGGLED].mute();
    peer[TOGGLED].flush_records();
    peer[TOGGLED].design_restarted();
    wait_base(20);
    lost_check(TOGGLED, 0, "reinit_clear, flit in P - 1");
    check_reg(REG_IRQ_STATUS, 32'h0, 32'(32'h111 << TOGGLED));

    entries[TOGGLED] = peer[TOGGLED].run_entries;
    peer[TOGGLED].hold_tx = 0;
    peer[TOGGLED].hold_bounds = 0;
    lost_watch(TOGGLED, cycle);
    lost_ctrl(TOGGLED, 1, planned);
    lost_entered(planned + 1, "reinit_clear, back");
    peer[TOGGLED].enable();
    wait_rerun(4'(1 << TOGGLED), entries, 2000);
    link_up[TOGGLED] = 1;
    up_since[TOGGLED] = cycle;
    settle_capture(4'(1 << TOGGLED));
  endtask

  // an edge of `domains` whose pins change in the cycle that ends at edge `edge0`
  task automatic force_at(longint edge0, logic [15:0] domains);
    while (cycle < edge0 - 2)
      @(negedge clk_base);
    if (cycle != edge0 - 2)
      fail($sformatf("%s: edge for edge %0d forced in cycle %0d", case_name, edge0, cycle));
    fpga_force = domains;
  endtask

  task automatic wait_sent(int link, int words, int limit, string where);
    for (int waited = 0; waited < limit && peer[link].edge_words < words; waited += 5)
      wait_base(5);
    wait_base(10);
    if (peer[link].edge_words != words)
      fail($sformatf("%s: link %0d sent %0d edge words, expected %0d", where, link, peer[link].edge_words, words));
  endtask

  // STAMP_ADJUST with no record owed, so that every record checked later takes the new offset
  task automatic adjust_counter(logic [31:0] value);
    if (capture.outstanding(0) + capture.outstanding(1) + capture.outstanding(2) + capture.outstanding(3) != 0)
      fail($sformatf("%s: STAMP_ADJUST written with records owed", case_name));
    write_reg(REG_STAMP_ADJUST, value);
    capture.offset = capture.offset + {{8{value[31]}}, value};
  endtask

  // a re-init of the link, back once the peer has granted `credits` credits, with the capture checked again
  task automatic reinit_granted(int link, int credits);
    int entries [4];
    entries[link] = peer[link].run_entries;
    reinit_live(link);
    wait_rerun(4'(1 << link), entries, 3000);
    for (int waited = 0; waited < 600 && peer[link].design_credits < credits; waited++)
      wait_base(1);
    capture.flush(link);
    capture.active[link] = 1;
    capture.lenient[link] = 0;
  endtask

  // the design's framer keeps the clean-start rule toward a peer that holds its records
  task automatic test_clean_start();
    int link;
    int words;
    logic [31:0] value;
    logic [31:0] counted;
    logic [39:0] previous;
    logic [39:0] distance;

    case_name = "clean_start";
    link = 1;
    links_running();
    traffic(0);
    fpga_quiet();
    wait_drained(3000);
    set_links({8{4'(1 << link)}}, {8{4'(1 << link)}});

    // the first record of a stay leaves on the first credits, even 2^27 and more after the last one of the
    // stay before
    words = peer[link].edge_words;
    force_edges(16'h0020);
    wait_sent(link, words + 1, 100, "clean_start: last record of the stay");
    previous = peer[link].design_previous;
    adjust_counter(32'd134_217_728 + 32'($urandom_range(1, 5000)));
    reinit_granted(link, 20);
    words = peer[link].edge_words;
    force_edges(16'h0040);
    wait_base(40);
    distance = peer[link].design_previous - previous;
    if (peer[link].edge_words != words + 1)
      fail($sformatf("clean_start: the first record of a stay waited with %0d credits", peer[link].design_credits));
    else if (distance[39:27] == 0 || peer[link].header_credits == QUEUE_ENTRIES)
      fail($sformatf("clean_start: the first record of a stay lies %010h after the one before and left with %0d credits",
                     distance, peer[link].header_credits));

    // a peer that holds records when the link enters RUN grants nothing until they are released
    peer[link].drain_percent = 0;
    for (int index = 0; index < 3; index++) begin
      force_edges(16'h0001 << index);
      wait_base(40);
    end
    wait_sent(link, words + 4, 100, "clean_start: records taken and held by the peer");
    reinit_granted(link, 0);
    wait_base(20);
    if (!peer[link].grant_wait || peer[link].design_credits != 0)
      fail($sformatf("clean_start: the peer granted %0d credits while it held %0d records", peer[link].design_credits,
                     peer[link].occupancy));
    words = peer[link].edge_words;
    force_edges(16'h0080);
    wait_base(300);
    if (peer[link].edge_words != words)
      fail($sformatf("clean_start: the first record after RUN left while the peer held %0d records", peer[link].occupancy));
    peer[link].drain_percent = 100;
    wait_sent(link, words + 1, 600, "clean_start: first record after the peer's queue drained");

    // just under 2^27 after the record before, a record leaves on one credit while the peer holds records
    peer[link].drain_percent = 0;
    force_edges(16'h0004);
    wait_sent(link, words + 2, 100, "clean_start: record taken and held by the peer");
    previous = peer[link].design_previous;
    adjust_counter(32'd134_213_728);
    words = peer[link].edge_words;
    force_edges(16'h0008);
    wait_base(40);
    distance = peer[link].design_previous - previous;
    if (distance[39:27] != 0)
      fail($sformatf("clean_start: record %010h lies %010h after the one before", peer[link].design_previous, distance));
    if (peer[link].edge_words != words + 1)
      fail($sformatf("clean_start: a record less than 2^27 after the one before waited while the peer held %0d records",
                     peer[link].occupancy));

    // 2^27 and more after it, the record and the one behind it wait for the peer's queue to drain
    adjust_counter(32'd134_217_728 + 32'($urandom_range(1, 5000)));
    read_reg(link_reg(link, LINK_TX_RECORDS), counted);
    words = peer[link].edge_words;
    force_edges(16'h0100);
    wait_base(20);
    force_edges(16'h0200);
    wait_base(400);
    if (peer[link].edge_words != words)
      fail($sformatf("clean_start: a record 2^27 or more after the one before left while the peer held %0d records",
                     peer[link].occupancy));
    read_reg(link_reg(link, LINK_TX_RECORDS), value);
    if (value != counted)
      fail($sformatf("clean_start: LINK_TX_RECORDS %0d while the record waits, %0d before", value, counted));
    peer[link].drain_percent = 100;
    wait_sent(link, words + 2, 1000, "clean_start: records after the peer's queue drained");
    read_reg(link_reg(link, LINK_TX_RECORDS), value);
    if (value != counted + 2)
      fail($sformatf("clean_start: LINK_TX_RECORDS %0d after the records left, %0d before", value, counted));

    set_links(32'hFFFF_FFFF, 32'hFFFF_FFFF);
    link_back(link);
  endtask

  // ways in which a link leaves RUN while the design sends a frame
  localparam int CUT_PEER_INIT = 0;
  localparam int CUT_BAD_TAIL = 1;
  localparam int CUT_REINIT = 2;
  localparam int CUT_LINK_EN = 3;
  localparam int CUT_LINK = 1;

  function automatic string cut_way(int way);
    case (way)
      CUT_PEER_INIT: return "an INIT1 from the peer";
      CUT_BAD_TAIL: return "a bad tail from the peer";
      CUT_REINIT: return "CTRL.reinit";
      default: return "CTRL.link_en cleared";
    endcase
  endfunction

  // a one-record frame from the link's peer whose tail is at the design's rx pins in cycle `tail`, with a bad crc
  task automatic bad_tail_at(int link, longint tail);
    while (cycle < tail - 4 - (peer[link].delay - 1))
      @(negedge clk_base);
    if (cycle != tail - 4 - (peer[link].delay - 1) || peer[link].tx_flits.size() != 0 || peer[link].pending.size() != 0 ||
        (peer[link].own_in_run ? peer[link].credits < 1 : peer[link].credits != QUEUE_ENTRIES))
      fail($sformatf("%s: peer frame for tail %0d not placed", case_name, tail));
    peer[link].corrupt = 4;
    peer[link].hold_tx = 0;
    push(link, peer[link].floor);
  endtask

  // a frame of `records` records whose header is at the tx pins in cycle T, cut as the link leaves RUN at edge
  // T + `leave`, with one more record buffered behind it when `behind` is set. records of one cycle share a
  // frame only when they wait behind another, so a frame of two follows a lone record. what the peer took
  // gives the edge words sent and whether records were lost.
  task automatic cut_case(int way, int records, int leave, bit behind);
    int link;
    int entries [4];
    int words;
    int frames;
    int taken;
    int sent;
    bit lost;
    longint setup;
    longint performed;
    longint header;
    longint departure;
    logic [31:0] earlier;
    logic [31:0] value;

    link = CUT_LINK;
    case_name = $sformatf("%s at T + %0d in a frame of %0d", cut_way(way), leave, records);
    if (behind)
      case_name = {case_name, " with a record behind"};
    hold_peer(link);
    clear_dropped(link);
    read_reg(link_reg(link, LINK_TX_RECORDS), earlier);
    words = peer[link].edge_words;
    frames = peer[link].record_frames;
    entries[link] = peer[link].run_entries;
    if (board.held(link) != 0 || !granted(link) || peer[link].credits != QUEUE_ENTRIES)
      fail($sformatf("%s: link %0d not at rest with all credits", case_name, link));

    link_up[link] = 0;
    capture.active[link] = 0;
    capture.lenient[link] = 1;
    capture.flush(link);
    if (way == CUT_REINIT || way == CUT_LINK_EN) begin
      setup = pclk_last() + 6;
      performed = bridge.performing(setup, 1);
      departure = way == CUT_REINIT ? performed : performed + 1;
    end else begin
      departure = cycle + 40;
    end
    header = departure - leave;
    if (way == CUT_REINIT)
      peer[link].reinit_coming();

    fork
      begin
        if (records > 1)
          force_at(header - 10, 16'h0100);
        force_at(header - 6 - 3 * (records > 1), 16'((1 << records) - 1));
        if (behind)
          force_at(header - 5, 16'h0200);
      end
      case (way)
        CUT_PEER_INIT: begin
          while (cycle < departure - 3 - peer[link].delay)
            @(negedge clk_base);
          peer[link].restart();
        end
        CUT_BAD_TAIL:
          bad_tail_at(link, departure - 3);
        default: begin
          wait_setup(setup);
          write_ctrl(way == CUT_REINIT ? ctrl_value | (32'h100 << link) : ctrl_value & ~(32'h10 << link));
          if (ctrl_edge != performed || apb_setup_edge != setup)
            fail($sformatf("%s: CTRL write planned at edge %0d performed at %0d", case_name, performed, ctrl_edge));
        end
      endcase
    join

    // the link back in RUN, with both grants
    if (way == CUT_LINK_EN) begin
      while (cycle < departure + 10)
        wait_base(1);
      peer[link].mute();
      peer[link].flush_records();
      wait_base(20);
      enable_links(4'(1 << link), ctrl_value | (32'h10 << link));
    end else begin
      wait_rerun(4'(1 << link), entries, 3000);
    end
    if (way == CUT_BAD_TAIL)
      write_reg(REG_IRQ_STATUS, 32'h0FFF);
    peer[link].hold_tx = 0;
    peer[link].hold_bounds = 0;
    link_back(link);

    // the frame as the peer took it, against the plan
    taken = leave < 2 * records + 2 ? leave : 2 * records + 2;
    if (peer[link].record_frames != frames + 1 + (records > 1) || peer[link].header_cycle != header + 1 ||
        peer[link].frame_taken != taken)
      fail($sformatf("%s: %0d frames, the last with its header at the pins at %0d and %0d flits, planned %0d flits from %0d",
                     case_name, peer[link].record_frames - frames, peer[link].header_cycle - 1, peer[link].frame_taken,
                     taken, header));
    sent = (taken / 2 < records ? taken / 2 : records) + (records > 1);
    lost = taken < 2 * records + 2 || behind;

    read_reg(link_reg(link, LINK_STATUS), value);
    if (value[1:0] != 2'd3 || value[4] != lost)
      fail($sformatf("%s: LINK_STATUS %08h, dropped expected %0d", case_name, value, lost));
    read_reg(link_reg(link, LINK_TX_RECORDS), value);
    if (value - earlier != 32'(sent) || peer[link].edge_words - words != sent)
      fail($sformatf("%s: LINK_TX_RECORDS rose by %0d, %0d edge words at the pins, %0d planned", case_name, value - earlier,
                     peer[link].edge_words - words, sent));
    clear_dropped(link);
  endtask

  task automatic cut_start();
    links_running();
    traffic(0);
    fpga_quiet();
    calibrate_bridge();
    exact_rule = 1;
    wait_drained(3000);
    set_links({8{4'(1 << CUT_LINK)}}, {8{4'(1 << CUT_LINK)}});
  endtask

  // one-record frames cut at the header, edge word and boundary word, and after the tail with a record behind
  // or none. two-record frames cut before and after the second boundary word, and not cut.
  task automatic test_cut(int records);
    int leaves [$];
    bit behinds [$];
    if (records == 1) begin
      leaves = '{1, 2, 3, 4, 4};
      behinds = '{0, 0, 0, 1, 0};
    end else begin
      leaves = '{4, 5, 6};
      behinds = '{0, 0, 0};
    end
    cut_start();
    for (int index = 0; index < 4 * leaves.size(); index++)
      cut_case(index / leaves.size(), records, leaves[index % leaves.size()], behinds[index % leaves.size()]);
    set_links(32'hFFFF_FFFF, 32'hFFFF_FFFF);
  endtask

  // the design's grant on a re-init of GRANT_LINK while its queue holds records of the earlier stay, held by
  // replay_en 0 or by a member link without a horizon. the release goes out at a sweep of delays after the
  // re-init, so that the last record leaves on either side of the link's RUN entry.
  localparam int GRANT_LINK = 2;
  localparam int GRANT_MEMBER = 3;

  task automatic release_held(bit by_member);
    if (by_member)
      peer[GRANT_MEMBER].hold_bounds = 0;
    else
      write_ctrl(ctrl_value | 32'h2);
  endtask

  task automatic held_round(bit by_member, int lead);
    int link;
    int entries [4];
    logic [39:0] stamp;

    link = GRANT_LINK;
    case_name = $sformatf("held_grant by %s, released %0d cycles after the re-init",
                          by_member ? "a member without a horizon" : "replay_en 0", lead);
    if (by_member) begin
      peer[GRANT_MEMBER].hold_bounds = 1;
      entries[GRANT_MEMBER] = peer[GRANT_MEMBER].run_entries;
      reinit_live(GRANT_MEMBER);
      wait_rerun(4'(1 << GRANT_MEMBER), entries, 3000);
      wait_base(40);
    end else begin
      write_ctrl(ctrl_value & ~32'h2);
      wait_base(10);
    end

    // records committed and held
    stamp = peer[link].floor;
    for (int index = 1; index <= 3; index++)
      push(link, stamp + 40'(index));
    wait_held(link, 3, 400);
    wait_base(20);
    expect_held(link, 3, case_name);

    // the re-init, and the release `lead` cycles after its write starts, or before when `lead` is negative.
    // a member's bound can go out while the write is on the bus, and a CTRL write only after it.
    entries[link] = peer[link].run_entries;
    if (by_member) begin
      fork
        begin
          wait_base(lead < 0 ? -lead : 0);
          reinit_live(link);
        end
        begin
          wait_base(lead > 0 ? lead : 0);
          release_held(by_member);
        end
      join
    end else if (lead < 0) begin
      release_held(by_member);
      wait_base(-lead);
      reinit_live(link);
    end else begin
      reinit_live(link);
      wait_base(lead);
      release_held(by_member);
    end
    wait_rerun(4'(1 << link), entries, 3000);
    wait_held(link, 0, 2000);
    expect_held(link, 0, case_name);
    link_back(link);
    if (by_member)
      link_back(GRANT_MEMBER);
  endtask

  task automatic test_held_grant();
    int checked;
    int held;
    int rounds;
    links_running();
    traffic(0);
    fpga_quiet();
    wait_drained(3000);
    checked = peer[GRANT_LINK].grants_checked;
    held = peer[GRANT_LINK].grants_held;
    peer[GRANT_LINK].log_grants = 1;
    rounds = 0;
    for (int lead = -30; lead < 40; lead++, rounds++)
      held_round(0, lead);
    for (int lead = -10; lead < 40; lead++, rounds++)
      held_round(1, lead);
    peer[GRANT_LINK].log_grants = 0;
    checked = peer[GRANT_LINK].grants_checked - checked;
    held = peer[GRANT_LINK].grants_held - held;
    $display("held_grant: %0d grants checked in %0d re-inits, %0d of them after records of the earlier stay", checked,
             rounds, held);
    if (checked != rounds || held == 0 || held == checked)
      fail($sformatf("held_grant: %0d grants checked in %0d re-inits, %0d of them after records held", checked, rounds,
                     held));
  endtask

  // the peer starts a frame after the design's link has left RUN, cuts it when the design's INIT1 arrives, and
  // ends the exchange with its INIT2 and final INIT2 after an idle cycle. the design must take both as codes.
  localparam int ABANDON_LINK = 2;

  task automatic wait_design_state(int link, logic [1:0] state, int limit, output logic [31:0] value);
    for (int waited = 0; waited < limit; waited += 20) begin
      read_reg(link_reg(link, LINK_STATUS), value);
      if (value[1:0] == state)
        break;
      wait_base(20);
    end
  endtask

  task automatic abandoned_round(int delay);
    int link;
    int entries [4];
    int committed;
    int received;
    int ended;
    longint started;
    logic [3:0] links;
    logic [39:0] stamp;
    logic [31:0] value;

    case_name = $sformatf("abandoned_frame with a link delay of %0d", delay);
    link = ABANDON_LINK;
    links = 4'(1 << link);

    // the link taken down and up again with its new delay
    if (peer[link].delay != delay) begin
      links_down(links);
      write_ctrl(ctrl_value & ~(32'h10 << link));
      wait_base(10);
      peer[link].mute();
      peer[link].flush_records();
      wait_base(20);
      peer[link].delay = delay;
      enable_links(links, ctrl_value | (32'h10 << link));
      wait_base(40);
    end

    // a lone record whose header has a bad count and whose edge word, polarity 1 on domain 10 with stamp bits
    // [26:24] zero, reads as INIT2 at the frame start after it. the design leaves RUN on the error and, with
    // the code kept, sends INIT1 and INIT2 back to back. a frame of three records follows, long enough to take
    // the peer's INIT2 and final INIT2 as its flits if the idle cycle before them were missed.
    hold_peer(link);
    if (!granted(link) || peer[link].credits < 2)
      fail($sformatf("%s: link %0d not at rest with credits", case_name, link));
    stamp = peer[link].floor + 40'd1;
    if (stamp[26:24] != 3'd0)
      fail($sformatf("%s: stamp %010h cannot read as a code", case_name, stamp));
    entries[link] = peer[link].run_entries;
    committed = board.committed_total[link];
    ended = peer[link].frames_ended_idle;
    link_up[link] = 0;
    capture.active[link] = 0;
    capture.lenient[link] = 1;
    capture.flush(link);
    @(negedge clk_base);
    peer[link].corrupt = 2;
    peer[link].push(stamp, 4'd10, 1'b1, $urandom());
    peer[link].hold_tx = 0;
    for (int waited = 0; waited < 20 && peer[link].tx_flits.size() == 0; waited++)
      @(negedge clk_base);
    for (int index = 1; index <= 3; index++)
      push(link, stamp + 40'(index));

    // both ends back in RUN, and records carried each way
    wait_rerun(links, entries, 2000);
    started = cycle;
    wait_design_state(link, 2'd3, 600, value);
    if (value[1:0] != 2'd3)
      fail($sformatf("%s: link %0d LINK_STATUS %08h %0d cycles after its peer entered RUN", case_name, link, value,
                     cycle - started));
    if (peer[link].frames_ended_idle == ended)
      fail($sformatf("%s: no frame of the peer was cut while the design followed it outside RUN", case_name));
    peer[link].hold_bounds = 0;
    link_back(link);
    for (int waited = 0; waited < 1000 && board.committed_total[link] < committed + 4; waited += 10)
      wait_base(10);
    wait_held(link, 0, 1000);
    if (board.committed_total[link] != committed + 4 || board.held(link) != 0)
      fail($sformatf("%s: link %0d committed %0d of the 4 records sent again, %0d held", case_name, link,
                     board.committed_total[link] - committed, board.held(link)));
    received = peer[link].records_rx;
    force_edges(16'h0010);
    wait_base(100);
    if (peer[link].records_rx != received + 1)
      fail($sformatf("%s: link %0d carried %0d records to the peer, expected 1", case_name, link,
                     peer[link].records_rx - received));
  endtask

  task automatic test_abandoned_frame();
    links_running();
    traffic(0);
    fpga_quiet();
    wait_drained(3000);
    abandoned_round(1);
    abandoned_round(2);
  endtask

  // a re-init written as the peer restarts, at every offset of its INIT1, with no frame or bound of the peer
  // on the wire, so that the INIT1 lands at a frame start of the design's link in RUN, in the cycle it enters
  // INIT1 and as it sends its first INIT1. the INIT2 owed for the kept code is checked by the peer model.
  task automatic test_kept_code();
    int entering;
    int sending;

    links_running();
    traffic(0);
    fpga_quiet();
    wait_drained(3000);
    foreach (KEPT_LINKS[index]) begin
      entering = peer[KEPT_LINKS[index]].kept_entering;
      sending = peer[KEPT_LINKS[index]].kept_sending;
      for (int offset = 0; offset < 16; offset++) begin
        hold_peer(KEPT_LINKS[index]);
        reinit_around_codes(KEPT_LINKS[index], offset, 1);
        peer[KEPT_LINKS[index]].hold_tx = 0;
        peer[KEPT_LINKS[index]].hold_bounds = 0;
      end
      entering = peer[KEPT_LINKS[index]].kept_entering - entering;
      sending = peer[KEPT_LINKS[index]].kept_sending - sending;
      $display("kept_code: link %0d, INIT2 checked after %0d codes kept as INIT1 was entered, %0d as it was sent",
               KEPT_LINKS[index], entering, sending);
      if (entering == 0 || sending == 0)
        fail($sformatf("kept_code: link %0d took %0d codes as it entered INIT1 and %0d as it sent INIT1 in 16 re-inits",
                       KEPT_LINKS[index], entering, sending));
    end
    traffic(50);
    fpga_sparse(16'hFFFF, 20, 40);
    wait_base(400);
  endtask

  // the clean-start, cut and grant tests run in a process of their own, as the reenable cases do
  localparam int OWN_CLEAN_START = 1;
  localparam int OWN_CUT_DROPPED = 2;
  localparam int OWN_CUT_COUNTED = 3;
  localparam int OWN_HELD_GRANT = 4;
  localparam int OWN_ABANDONED = 5;
  localparam int OWN_KEPT_CODE = 6;
  localparam int KEPT_LINKS [2] = '{0, 3};
  int own_start;
  bit own_done;

  initial begin
    own_start = 0;
    forever begin
      while (own_start == 0)
        @(negedge clk_base);
      if (own_start == OWN_CLEAN_START)
        test_clean_start();
      else if (own_start == OWN_HELD_GRANT)
        test_held_grant();
      else if (own_start == OWN_ABANDONED)
        test_abandoned_frame();
      else if (own_start == OWN_KEPT_CODE)
        test_kept_code();
      else
        test_cut(own_start == OWN_CUT_DROPPED ? 1 : 2);
      own_start = 0;
      own_done = 1;
    end
  end

  task automatic run_own(int which);
    own_done = 0;
    own_start = which;
    while (!own_done)
      @(negedge clk_base);
  endtask

  // cases that a bench built from this one adds, such as the trial top's
`ifdef CETU_OWN_CASES
  `include `CETU_OWN_CASES
`endif

  task automatic run_test();
    start();
    case (test)
      "workload": test_workload();
      "capture": test_capture();
      "order": begin
        test_order();
        winrun_cases(latest_floor() + 100);
      end
      "winrun": test_winrun();
      "members", "members,reenable": test_members();
      "backpressure": test_backpressure();
      "crc", "crc,cut_dropped,cut_counted", "crc,cut_dropped,cut_counted,abandoned_frame",
        "crc,cut_dropped,cut_counted,abandoned_frame,kept_code": test_crc();
      "reset_base": test_reset_base();
      "reset_apb": test_reset_apb();
      "wrap": test_wrap();
      "stale", "stale,clean_start", "stale,clean_start,held_grant": test_stale();
      "realign": test_realign();
      "regs": test_regs();
      "regs,rx_lost": begin
        test_regs();
        test_lost();
      end
      "rx_lost": test_lost();
      "regs,reinit_clear,rx_lost": begin
        test_regs();
        test_reinit_clear();
        test_lost();
      end
      "reinit_clear": test_reinit_clear();
      "clean_start", "cut_dropped", "cut_counted", "cut_dropped,cut_counted", "held_grant", "clean_start,held_grant",
        "abandoned_frame", "kept_code": ;
      "backpressure,unsent_drain,unsent": begin
        test_backpressure();
        test_unsent_drain();
        test_unsent();
      end
      "unsent": test_unsent();
      "unsent_drain": test_unsent_drain();
      "reenable": ;
      default: fail($sformatf("unknown test %s", test));
    endcase
`ifdef CETU_OWN_CASES
    own_cases(test);
`endif
    if (test == "reenable" || test == "members,reenable")
      test_reenable();
    if (test == "clean_start" || test == "stale,clean_start" || test == "clean_start,held_grant" ||
        test == "stale,clean_start,held_grant")
      run_own(OWN_CLEAN_START);
    if (test == "held_grant" || test == "clean_start,held_grant" || test == "stale,clean_start,held_grant")
      run_own(OWN_HELD_GRANT);
    if (test == "cut_dropped" || test == "cut_dropped,cut_counted" || test == "crc,cut_dropped,cut_counted" ||
        test == "crc,cut_dropped,cut_counted,abandoned_frame" || test == "crc,cut_dropped,cut_counted,abandoned_frame,kept_code")
      run_own(OWN_CUT_DROPPED);
    if (test == "cut_counted" || test == "cut_dropped,cut_counted" || test == "crc,cut_dropped,cut_counted" ||
        test == "crc,cut_dropped,cut_counted,abandoned_frame" || test == "crc,cut_dropped,cut_counted,abandoned_frame,kept_code")
      run_own(OWN_CUT_COUNTED);
    if (test == "abandoned_frame" || test == "crc,cut_dropped,cut_counted,abandoned_frame" ||
        test == "crc,cut_dropped,cut_counted,abandoned_frame,kept_code")
      run_own(OWN_ABANDONED);
    if (test == "kept_code" || test == "crc,cut_dropped,cut_counted,abandoned_frame,kept_code")
      run_own(OWN_KEPT_CODE);
    finish_run();
  endtask

  // every variable gets its value here, because gate-level runs fill the rest at random
  initial begin
    cycle = 0;
    trace_link = -1;
    exact_credits = 0;
    checking = 0;
    ctrl_value = 32'h0;
    reset_low_cycles = 0;
    cfg_capture = 0;
    cfg_domain_en = 16'hFFFF;
    cfg_links = '1;
    fpga_mode = 0;
    fpga_gap_min = 20;
    fpga_gap_max = 40;
    fpga_domains = 16'hFFFF;
    fpga_force = 16'h0;
    fpga_next = 0;
    clk_value = 16'h0;
    edges_captured = 0;
    apb_noise = 1;
    log_releases = 0;
    ctrl_started = 0;
    cut_kept = 0;
    cut_late = 0;
    cut_shortest = -1;
    apb_setup_edge = 0;
    psel_seen = 1'b0;
    pclk_falls = 0;
    exact_rule = 0;
    ctrl_edge = 0;
    watch_link = -1;
    watch_from = 0;
    watch_init = -1;
    probe_first = 0;
    probe_last = 0;
    probe_predicted = 0;
    probe_ctrl = 32'h0;
    case_clear = -1;
    case_last_discard = -1;
    case_left = 0;
    reenable_cases = 0;
    own_done = 0;
    read_before = -1;
    read_after = -1;
    window_left = 0;
    window_count = 0;
    released_base = 0;
    for (int link = 0; link < 4; link++) begin
      link_up[link] = 0;
      up_since[link] = 0;
      committed_base[link] = 0;
      sent_base[link] = 0;
      words_base[link] = 0;
    end
    last_edge = -100;
    board = new();
    capture = new();
    bridge = new(PCLK_FIRST_PS, PCLK_PS);
    for (int link = 0; link < 4; link++)
      peer[link] = new(link, board, capture);

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    void'($value$plusargs("trace=%d", trace_link));

    run_test();
  end

  initial begin
    longint limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 2000;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog after %0d us", limit_us));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
