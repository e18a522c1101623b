`timescale 1ns/1ps

module cetu_peer_loop_tb;

  localparam string LOG_PREFIX = "LOOP";
  localparam int LINK = 1;
  localparam real WATCHDOG_NS = 400_000.0;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_STAMP_ADJUST = 12'h024;
  localparam logic [11:0] REG_OVERFLOW = 12'h02C;
  localparam logic [11:0] REG_DOMAIN_LINKS_LO = 12'h030;
  localparam logic [11:0] REG_DOMAIN_LINKS_HI = 12'h034;
  localparam logic [11:0] REG_RELEASED = 12'h038;
  localparam logic [11:0] REG_CAPTURED = 12'h03C;

  localparam int LINK_STATUS = 'h00;
  localparam int LINK_CREDITS = 'h04;
  localparam int LINK_TX_RECORDS = 'h18;
  localparam int LINK_RX_RECORDS = 'h1C;

  localparam logic [31:0] ID_VALUE = {24'hCE70_01, 2'd3, cetu_pkg::METAL_REVISION, 4'd1};
  localparam logic [31:0] CAPTURE = 32'h1;
  localparam logic [31:0] REPLAY = 32'h2;
  localparam logic [31:0] LINK_ON = 32'h10 << LINK;
  localparam logic [3:0] LINK_MASK = 4'(1 << LINK);
  localparam logic [31:0] LINKS_MAPPED = {8{LINK_MASK}};
  localparam logic [31:0] STATUS_DROPPED = 32'h10;
  localparam logic [31:0] STATUS_LOST = 32'h40;
  localparam logic [31:0] GAP_ERR = 32'h100 << LINK;

  localparam int FULL_CREDITS = 256;
  localparam int RUN_READS = 40;
  localparam int POLL_READS = 200;
  localparam int MIN_RECORDS = 100;
  localparam int UNMAPPED_EDGES = 32;

  localparam int KIND_NONE = 0;
  localparam int KIND_HEADER = 1;
  localparam int KIND_EDGE = 2;
  localparam int KIND_BND = 3;
  localparam int KIND_TAIL = 4;
  localparam int KIND_BOUND = 5;
  localparam int KIND_BOUND_TAIL = 6;
  localparam int KIND_INIT1 = 7;
  localparam int KIND_INIT2 = 8;
  localparam int KIND_OTHER = 9;

  typedef struct {
    logic [3:0] domain;
    logic polarity;
    logic [31:0] bnd;
  } edge_t;

  typedef struct {
    longint cycle;
    logic [1:0] link;
    logic [3:0] domain;
    logic polarity;
    logic [39:0] stamp;
    logic [31:0] bnd;
  } release_t;

  typedef struct {
    logic [31:0] status;
    logic [31:0] credits;
    logic [31:0] tx;
    logic [31:0] rx;
    logic [31:0] captured;
    logic [31:0] released;
    logic [31:0] overflow;
    logic [31:0] irq;
    longint pins;
    int releases;
    int unmapped;
  } counts_t;

  // ignored flits of one window, at the receiving chip
  typedef struct {
    int flits;
    int records;
    int bounds;
    int codes;
    longint first;
    longint last;
  } ignored_t;

  function automatic logic [11:0] link_reg(int offset);
    return 12'(12'h100 + 12'h20 * LINK + offset);
  endfunction

  function automatic string name(int chip);
    return chip == 0 ? "A" : "B";
  endfunction

  function automatic string state_name(logic [1:0] state);
    case (state)
      2'd0: return "DISABLED";
      2'd1: return "INIT1";
      2'd2: return "INIT2";
      2'd3: return "RUN";
      default: return "unknown";
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_HEADER: return "record header";
      KIND_EDGE: return "edge word";
      KIND_BND: return "boundary word";
      KIND_TAIL: return "record tail";
      KIND_BOUND: return "bound flit 0";
      KIND_BOUND_TAIL: return "bound tail";
      KIND_INIT1: return "INIT1";
      KIND_INIT2: return "INIT2";
      default: return "other";
    endcase
  endfunction

  // clocks, resets and pins of both chips
  logic clk_base = 0;
  logic pclk = 0;
  logic rst_n;
  logic presetn;

  logic [31:0] tx_data [2][4];
  logic tx_valid [2][4];
  wire tx_credit [2][4];
  wire [31:0] rx_data [2][4];
  wire rx_valid [2][4];
  logic rx_credit [2][4];

  logic [15:0] fpga_clk_in [2];
  logic [31:0] fpga_bnd_in [2];
  logic fpga_rep_valid [2];
  logic [1:0] fpga_rep_link [2];
  logic [3:0] fpga_rep_domain [2];
  logic fpga_rep_polarity [2];
  logic [39:0] fpga_rep_time [2];
  logic [31:0] fpga_rep_bnd [2];

  logic apb_psel [2];
  logic apb_penable [2];
  logic apb_pwrite [2];
  logic [11:0] apb_paddr [2];
  logic [31:0] apb_pwdata [2];
  logic [31:0] apb_prdata [2];
  logic apb_pready [2];
  logic apb_pslverr [2];
  logic apb_irq [2];
  logic [8:0] scan_out [2];

  int errors;
  bit finished;
  longint cycle;

  for (genvar chip = 0; chip < 2; chip++) begin : g_chip
    cetu dut (
      .clk_base(clk_base),
      .rst_n(rst_n),
      .pclk(pclk),
      .presetn(presetn),
      .test_mode(1'b0),
      .scan_en(1'b0),
      .scan_in(9'h0),
      .scan_out(scan_out[chip]),
      .link0_tx_data(tx_data[chip][0]),
      .link0_tx_valid(tx_valid[chip][0]),
      .link0_tx_credit(tx_credit[chip][0]),
      .link0_rx_data(rx_data[chip][0]),
      .link0_rx_valid(rx_valid[chip][0]),
      .link0_rx_credit(rx_credit[chip][0]),
      .link1_tx_data(tx_data[chip][1]),
      .link1_tx_valid(tx_valid[chip][1]),
      .link1_tx_credit(tx_credit[chip][1]),
      .link1_rx_data(rx_data[chip][1]),
      .link1_rx_valid(rx_valid[chip][1]),
      .link1_rx_credit(rx_credit[chip][1]),
      .link2_tx_data(tx_data[chip][2]),
      .link2_tx_valid(tx_valid[chip][2]),
      .link2_tx_credit(tx_credit[chip][2]),
      .link2_rx_data(rx_data[chip][2]),
      .link2_rx_valid(rx_valid[chip][2]),
      .link2_rx_credit(rx_credit[chip][2]),
      .link3_tx_data(tx_data[chip][3]),
      .link3_tx_valid(tx_valid[chip][3]),
      .link3_tx_credit(tx_credit[chip][3]),
      .link3_rx_data(rx_data[chip][3]),
      .link3_rx_valid(rx_valid[chip][3]),
      .link3_rx_credit(rx_credit[chip][3]),
      .fpga_clk_in(fpga_clk_in[chip]),
      .fpga_bnd_in(fpga_bnd_in[chip]),
      .fpga_rep_valid(fpga_rep_valid[chip]),
      .fpga_rep_link(fpga_rep_link[chip]),
      .fpga_rep_domain(fpga_rep_domain[chip]),
      .fpga_rep_polarity(fpga_rep_polarity[chip]),
      .fpga_rep_time(fpga_rep_time[chip]),
      .fpga_rep_bnd(fpga_rep_bnd[chip]),
      .apb_psel(apb_psel[chip]),
      .apb_penable(apb_penable[chip]),
      .apb_pwrite(apb_pwrite[chip]),
      .apb_paddr(apb_paddr[chip]),
      .apb_pwdata(apb_pwdata[chip]),
      .apb_prdata(apb_prdata[chip]),
      .apb_pready(apb_pready[chip]),
      .apb_pslverr(apb_pslverr[chip]),
      .apb_irq(apb_irq[chip])
    );
  end

  // one link back to back, the others idle
  for (genvar chip = 0; chip < 2; chip++) begin : g_wire
    for (genvar link = 0; link < 4; link++) begin : g_link
      if (link == LINK) begin : g_loop
        assign rx_data[chip][link] = tx_data[1 - chip][link];
        assign rx_valid[chip][link] = tx_valid[1 - chip][link];
        assign tx_credit[chip][link] = rx_credit[1 - chip][link];
      end else begin : g_idle
        assign rx_data[chip][link] = 32'h0;
        assign rx_valid[chip][link] = 1'b0;
        assign tx_credit[chip][link] = 1'b0;
      end
    end
  end

  // probes for the edge log and the rx_lost rule
  wire probe_lost [2];
  wire probe_clear [2];
  wire [1:0] probe_state [2];
  wire probe_link_en [2];
  wire [63:0] probe_links [2];
  wire probe_unmapped [2];
  wire [31:0] probe_issue_bnd [2];
  wire [3:0] probe_issue_domain [2];
  wire probe_issue [2];
  wire probe_links_write [2];

  for (genvar chip = 0; chip < 2; chip++) begin : g_probe
    assign probe_lost[chip] = g_chip[chip].dut.u_regs.rx_lost[LINK];
    assign probe_clear[chip] = g_chip[chip].dut.u_regs.rx_lost_clear[LINK];
    assign probe_state[chip] = g_chip[chip].dut.link_state[LINK];
    assign probe_link_en[chip] = g_chip[chip].dut.link_en[LINK];
    assign probe_links[chip] = g_chip[chip].dut.domain_links;
    assign probe_unmapped[chip] = g_chip[chip].dut.u_order.issue && g_chip[chip].dut.u_order.select_links == 4'd0;
    assign probe_issue_bnd[chip] = g_chip[chip].dut.u_order.select_bnd;
    assign probe_issue_domain[chip] = g_chip[chip].dut.u_order.select_domain;
    assign probe_issue[chip] = g_chip[chip].dut.u_order.issue;
    assign probe_links_write[chip] = g_chip[chip].dut.u_regs.write_links_low;
  end

  // clocks
  always #3.57 clk_base = ~clk_base;

  // pclk edges sit on even multiples of 10 ps and rising clk_base edges on odd ones, so the two never meet
  initial begin
    #13.32;
    forever #10 pclk = ~pclk;
  end

  always @(posedge clk_base)
    cycle++;

  // verdict
  task automatic fail(string tag, string message);
    errors++;
    $display("%s ERROR %0.1f ns%s: %s", LOG_PREFIX, $realtime, tag == "" ? "" : {" ", tag}, message);
  endtask

  task automatic finish();
    if (finished)
      return;
    finished = 1;
    if (errors == 0)
      $display("%s PASS", LOG_PREFIX);
    else
      $display("%s FAIL %0d errors", LOG_PREFIX, errors);
    $finish;
  endtask

  // watchdog
  initial begin
    real watchdog_ns;
    watchdog_ns = WATCHDOG_NS;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail("watchdog", $sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    finish();
  end

  // apb, one port per chip
  task automatic apb_access(int chip, bit write, logic [11:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(posedge pclk);
    apb_psel[chip] <= 1'b1;
    apb_penable[chip] <= 1'b0;
    apb_pwrite[chip] <= write;
    apb_paddr[chip] <= address;
    apb_pwdata[chip] <= wdata;
    @(posedge pclk);
    apb_penable[chip] <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready[chip] !== 1'b1 && waited < 100);
    rdata = apb_prdata[chip];
    if (waited >= 100)
      fail("apb", $sformatf("%s: apb access to %03h never completed", name(chip), address));
    else if (apb_pslverr[chip] !== 1'b0)
      fail("apb", $sformatf("%s: apb access to %03h gave pslverr %b", name(chip), address, apb_pslverr[chip]));
    apb_psel[chip] <= 1'b0;
    apb_penable[chip] <= 1'b0;
  endtask

  task automatic write_reg(int chip, logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    apb_access(chip, 1, address, value, unused);
  endtask

  task automatic read_reg(int chip, logic [11:0] address, output logic [31:0] value);
    apb_access(chip, 0, address, 32'h0, value);
  endtask

  // both transfers start at one pclk edge, so both chips perform the write at one clk_base edge
  task automatic write_both(logic [11:0] address, logic [31:0] value);
    fork
      write_reg(0, address, value);
      write_reg(1, address, value);
    join
  endtask

  // reset
  task automatic reset_design();
    rst_n = 1'b1;
    presetn = 1'b1;
    for (int chip = 0; chip < 2; chip++) begin
      apb_psel[chip] = 1'b0;
      apb_penable[chip] = 1'b0;
      apb_pwrite[chip] = 1'b0;
      apb_paddr[chip] = 12'h0;
      apb_pwdata[chip] = 32'h0;
      unsent_owed[chip] = 16'h0;
    end
    #0.001;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (12) @(negedge clk_base);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk_base);
    rst_n = 1'b1;
    repeat (10) @(negedge clk_base);
  endtask

  // traffic, with a boundary word that names the chip and the cycle
  int unsigned seed = 1;
  bit traffic [2];
  int traffic_odds = 4;
  int spacing = 64;
  longint last_toggle [2][16];
  edge_t driven [2][$];

  function automatic int next_random(int range);
    seed = seed * 32'd1103515245 + 32'd12345;
    return int'((seed >> 8) % range);
  endfunction

  initial begin
    for (int chip = 0; chip < 2; chip++) begin
      fpga_clk_in[chip] = 16'h0;
      fpga_bnd_in[chip] = 32'h0;
      for (int domain = 0; domain < 16; domain++)
        last_toggle[chip][domain] = -1000;
    end
  end

  always @(negedge clk_base) begin
    int domain;
    for (int chip = 0; chip < 2; chip++) begin
      fpga_bnd_in[chip] = {4'hA + 4'(chip), 28'(cycle)};
      if (traffic[chip] && next_random(traffic_odds) == 0) begin
        domain = next_random(16);
        if (cycle - last_toggle[chip][domain] >= spacing) begin
          fpga_clk_in[chip][domain] = ~fpga_clk_in[chip][domain];
          last_toggle[chip][domain] = cycle;
          driven[chip].push_back('{4'(domain), fpga_clk_in[chip][domain], fpga_bnd_in[chip]});
        end
      end
    end
  end

  // releases at the fpga ports
  release_t released [2][$];

  always @(negedge clk_base) begin
    for (int chip = 0; chip < 2; chip++) begin
      if (rst_n === 1'b1 && $isunknown(fpga_rep_valid[chip]))
        fail("pins", $sformatf("%s: fpga_rep_valid is unknown", name(chip)));
      if (fpga_rep_valid[chip] === 1'b1)
        released[chip].push_back('{cycle, fpga_rep_link[chip], fpga_rep_domain[chip], fpga_rep_polarity[chip],
                                   fpga_rep_time[chip], fpga_rep_bnd[chip]});
    end
  end

  // link monitor
  // it samples at the falling edge, so every value is the one after the rising edge just passed. A flit at
  // one chip's tx pins is typed by position and enters the peer's input register at the next edge.
  bit monitor_on;
  bit monitor_primed;
  longint pins_records [2];
  longint pins_flits [2];
  int parse_left [2];
  int parse_position [2];
  bit parse_bound [2];
  int sent_kind [2];
  logic [31:0] sent_data [2];
  int input_kind [2];
  logic [31:0] input_data [2];
  bit input_valid [2];
  bit ignored_before [2];
  bit clear_before [2];
  bit lost_before [2];
  int ignored_kind_before [2];
  logic [31:0] ignored_data_before [2];
  logic [1:0] state_before [2];
  bit link_en_before [2];
  ignored_t ignored [2];
  int clear_collisions;
  logic [63:0] links_before [2];
  longint links_edge [2];
  int unmapped [2];
  logic [15:0] unsent_owed [2];

  // case 4: the edges at which B issues a record of the watched domain and performs a DOMAIN_LINKS_LO write
  localparam int WATCHED = 6;
  longint watched_issue;
  longint links_written;

  function automatic void window_start();
    for (int chip = 0; chip < 2; chip++)
      ignored[chip] = '{0, 0, 0, 0, -1, -1};
  endfunction

  function automatic int classify(int chip);
    int kind;
    logic [31:0] data;
    data = tx_data[chip][LINK];
    if (tx_valid[chip][LINK] !== 1'b1) begin
      parse_left[chip] = 0;
      return KIND_NONE;
    end
    pins_flits[chip]++;
    if (parse_left[chip] == 0) begin
      parse_position[chip] = 0;
      case (data[31:28])
        4'hA: begin
          parse_left[chip] = 2 * int'(data[27:24]) + 1;
          parse_bound[chip] = 0;
          kind = KIND_HEADER;
        end
        4'hB: begin
          parse_left[chip] = 1;
          parse_bound[chip] = 1;
          kind = KIND_BOUND;
        end
        4'hC: kind = KIND_INIT1;
        4'hD: kind = KIND_INIT2;
        default: kind = KIND_OTHER;
      endcase
    end else begin
      parse_left[chip]--;
      parse_position[chip]++;
      if (parse_bound[chip])
        kind = KIND_BOUND_TAIL;
      else if (parse_left[chip] == 0)
        kind = KIND_TAIL;
      else if (parse_position[chip] % 2 == 1)
        kind = KIND_EDGE;
      else
        kind = KIND_BND;
    end
    if (kind == KIND_EDGE)
      pins_records[chip]++;
    return kind;
  endfunction

  // rx_lost rule at every edge
  always @(negedge clk_base) begin
    bit expected;
    bit ignored_now;
    for (int chip = 0; chip < 2; chip++) begin
      if (!monitor_on)
        continue;
      if (monitor_primed) begin
        expected = (lost_before[chip] && !clear_before[chip]) || ignored_before[chip];
        if (probe_lost[chip] !== expected)
          fail("edge", $sformatf("%s edge %0d: rx_lost %b, expected %b (rx_lost %b, clear %b, ignored flit %b before)",
                                 name(chip), cycle, probe_lost[chip], expected, lost_before[chip],
                                 clear_before[chip], ignored_before[chip]));
        if (probe_link_en[chip] !== link_en_before[chip])
          $display("%s edge %0d: link_en[%0d] %b -> %b", name(chip), cycle, LINK, link_en_before[chip],
                   probe_link_en[chip]);
        if (probe_links[chip] !== links_before[chip])
          $display("%s edge %0d: DOMAIN_LINKS %016h -> %016h", name(chip), cycle, links_before[chip],
                   probe_links[chip]);
        if (probe_state[chip] !== state_before[chip])
          $display("%s edge %0d: state %s -> %s", name(chip), cycle, state_name(state_before[chip]),
                   state_name(probe_state[chip]));
        if (probe_lost[chip] === 1'b1 && !lost_before[chip])
          $display("%s edge %0d: rx_lost 0 -> 1, by the %s %08h of %s in the input register at edge %0d",
                   name(chip), cycle, kind_name(ignored_kind_before[chip]), ignored_data_before[chip],
                   name(1 - chip), cycle - 1);
        if (probe_lost[chip] === 1'b0 && lost_before[chip])
          $display("%s edge %0d: rx_lost 1 -> 0, by the W1C write performed at this edge", name(chip), cycle);
        if (clear_before[chip] && ignored_before[chip]) begin
          clear_collisions++;
          $display("%s edge %0d: W1C of rx_lost performed with an ignored %s in the input register, rx_lost %b",
                   name(chip), cycle, kind_name(ignored_kind_before[chip]), probe_lost[chip]);
        end
      end

      if (chip == 1 && probe_issue[1] === 1'b1 && probe_issue_domain[1] == 4'(WATCHED))
        watched_issue = cycle + 1;
      if (chip == 1 && probe_links_write[1] === 1'b1)
        links_written = cycle + 1;

      // records issued to no link
      if (probe_links[chip] !== links_before[chip])
        links_edge[chip] = cycle;
      if (probe_unmapped[chip] === 1'b1) begin
        unmapped[chip]++;
        unsent_owed[chip][probe_issue_domain[chip]] = 1'b1;
        $display("%s edge %0d: record bnd %08h issued with an empty link mask", name(chip), cycle + 1,
                 probe_issue_bnd[chip]);
        if (cycle + 1 - links_edge[chip] > UNMAPPED_EDGES)
          fail("records", $sformatf("%s edge %0d: record bnd %08h issued with an empty link mask, %0d edges after the last DOMAIN_LINKS write",
                                    name(chip), cycle + 1, probe_issue_bnd[chip], cycle + 1 - links_edge[chip]));
      end

      // ignored flits
      ignored_now = input_valid[chip] && probe_state[chip] == 2'd0;
      if (ignored_now) begin
        ignored[chip].flits++;
        if (ignored[chip].first < 0)
          ignored[chip].first = cycle;
        ignored[chip].last = cycle;
        case (input_kind[chip])
          KIND_EDGE: ignored[chip].records++;
          KIND_BOUND: ignored[chip].bounds++;
          KIND_INIT1, KIND_INIT2: ignored[chip].codes++;
          default: ;
        endcase
      end
      ignored_before[chip] = ignored_now;
      ignored_kind_before[chip] = input_kind[chip];
      ignored_data_before[chip] = input_data[chip];
      clear_before[chip] = probe_clear[chip] === 1'b1;
      lost_before[chip] = probe_lost[chip] === 1'b1;
      state_before[chip] = probe_state[chip];
      link_en_before[chip] = probe_link_en[chip] === 1'b1;
      links_before[chip] = probe_links[chip];
    end

    for (int chip = 0; chip < 2; chip++) begin
      sent_kind[chip] = classify(chip);
      sent_data[chip] = tx_data[chip][LINK];
    end
    for (int chip = 0; chip < 2; chip++) begin
      input_valid[chip] = rx_valid[chip][LINK] === 1'b1;
      input_kind[chip] = sent_kind[1 - chip];
      input_data[chip] = sent_data[1 - chip];
    end
    if (monitor_on)
      monitor_primed = 1;
  end

  function automatic void show_ignored(string where);
    for (int chip = 0; chip < 2; chip++)
      $display("%s: %s ignored %0d flits (%0d edge words, %0d bounds, %0d codes), edges %0d to %0d", where,
               name(chip), ignored[chip].flits, ignored[chip].records, ignored[chip].bounds, ignored[chip].codes,
               ignored[chip].first, ignored[chip].last);
  endfunction

  // register reads
  counts_t start [2];

  task automatic read_counts(int chip, output counts_t counts);
    read_reg(chip, link_reg(LINK_STATUS), counts.status);
    read_reg(chip, link_reg(LINK_CREDITS), counts.credits);
    read_reg(chip, link_reg(LINK_TX_RECORDS), counts.tx);
    read_reg(chip, link_reg(LINK_RX_RECORDS), counts.rx);
    read_reg(chip, REG_CAPTURED, counts.captured);
    read_reg(chip, REG_RELEASED, counts.released);
    read_reg(chip, REG_OVERFLOW, counts.overflow);
    read_reg(chip, REG_IRQ_STATUS, counts.irq);
    counts.pins = pins_records[chip];
    counts.releases = released[chip].size();
    counts.unmapped = unmapped[chip];
  endtask

  function automatic void show_counts(string where, int chip, counts_t counts);
    $display("%s: %s LINK_STATUS %08h LINK_CREDITS %0d TX %0d RX %0d CAPTURED %0d RELEASED %0d OVERFLOW %04h IRQ %04h",
             where, name(chip), counts.status, counts.credits, counts.tx, counts.rx, counts.captured,
             counts.released, counts.overflow, counts.irq);
  endfunction

  task automatic expect_lost(int chip, bit expected, string where);
    logic [31:0] value;
    read_reg(chip, link_reg(LINK_STATUS), value);
    $display("%s: %s LINK_STATUS %08h, rx_lost %b", where, name(chip), value, value[6]);
    if (value[6] !== expected)
      fail("lost", $sformatf("%s: %s LINK_STATUS %08h, rx_lost %b, expected %b", where, name(chip), value,
                             value[6], expected));
  endtask

  task automatic clear_lost(int chip, string where);
    logic [31:0] value;
    write_reg(chip, link_reg(LINK_STATUS), STATUS_LOST | STATUS_DROPPED);
    read_reg(chip, link_reg(LINK_STATUS), value);
    if (value[6] !== 1'b0 || value[4] !== 1'b0)
      fail("clear", $sformatf("%s: %s LINK_STATUS %08h after the W1C write of rx_lost and dropped", where,
                              name(chip), value));
  endtask

  task automatic wait_run(int chip);
    logic [31:0] value;
    for (int count = 0; count < RUN_READS; count++) begin
      read_reg(chip, link_reg(LINK_STATUS), value);
      if (value[1:0] === 2'd3)
        return;
    end
    fail("run", $sformatf("%s: LINK_STATUS %08h, RUN not reached in %0d reads", name(chip), value, RUN_READS));
  endtask

  task automatic wait_credits(int chip, int expected, string where);
    logic [31:0] value;
    for (int count = 0; count < POLL_READS; count++) begin
      read_reg(chip, link_reg(LINK_CREDITS), value);
      if (value === 32'(expected))
        return;
    end
    fail("credits", $sformatf("%s: %s LINK_CREDITS %0d, expected %0d", where, name(chip), value, expected));
  endtask

  // delivery in both directions
  task automatic wait_delivered(string where);
    logic [31:0] tx [2];
    logic [31:0] rx [2];
    for (int count = 0; count < POLL_READS; count++) begin
      for (int chip = 0; chip < 2; chip++) begin
        read_reg(chip, link_reg(LINK_TX_RECORDS), tx[chip]);
        read_reg(chip, link_reg(LINK_RX_RECORDS), rx[chip]);
        tx[chip] -= start[chip].tx;
        rx[chip] -= start[chip].rx;
      end
      if (rx[0] === tx[1] && rx[1] === tx[0])
        return;
    end
    fail("records", $sformatf("%s: since the window started A TX %0d RX %0d, B TX %0d RX %0d after %0d reads",
                              where, tx[0], rx[0], tx[1], rx[1], POLL_READS));
  endtask

  // windows, started with the traffic off
  int stamp_offset_known;
  longint stamp_offset;

  task automatic phase_start(string where);
    for (int chip = 0; chip < 2; chip++) begin
      driven[chip].delete();
      read_counts(chip, start[chip]);
    end
    window_start();
  endtask

  // delivery checks
  task automatic check_delivered(string where, bit all_driven);
    counts_t now [2];
    int peer;
    int sent;
    int captured;
    int received;
    int decided;
    int first;
    int seen;
    int position;
    int dropped_at_issue;
    release_t got;
    edge_t want;
    longint offset;

    for (int chip = 0; chip < 2; chip++)
      read_counts(chip, now[chip]);
    for (int chip = 0; chip < 2; chip++) begin
      show_counts(where, chip, now[chip]);
      peer = 1 - chip;
      sent = int'(now[chip].tx - start[chip].tx);
      captured = int'(now[chip].captured - start[chip].captured);
      received = int'(now[peer].rx - start[peer].rx);
      decided = int'(now[peer].released - start[peer].released);
      $display("%s: %s captured %0d of %0d edges driven and sent %0d, %s committed %0d and released %0d", where,
               name(chip), captured, driven[chip].size(), sent, name(peer), received, decided);
      if (sent < MIN_RECORDS)
        fail("records", $sformatf("%s: %s sent %0d records, fewer than %0d", where, name(chip), sent, MIN_RECORDS));
      // the link mask is read at issue, so a record captured before a DOMAIN_LINKS write and issued after it
      // can go to no link
      dropped_at_issue = now[chip].unmapped - start[chip].unmapped;
      if (dropped_at_issue != 0)
        $display("%s: %s issued %0d captured records with an empty link mask", where, name(chip),
                 dropped_at_issue);
      if (captured != sent + dropped_at_issue)
        fail("records", $sformatf("%s: %s captured %0d records, sent %0d and issued %0d to no link", where,
                                  name(chip), captured, sent, dropped_at_issue));
      if (all_driven && captured != driven[chip].size())
        fail("records", $sformatf("%s: %s captured %0d of %0d edges", where, name(chip), captured,
                                  driven[chip].size()));
      if (received != sent)
        fail("records", $sformatf("%s: %s sent %0d records, %s LINK_RX_RECORDS rose by %0d", where, name(chip),
                                  sent, name(peer), received));
      if (decided != received)
        fail("records", $sformatf("%s: %s committed %0d records and released %0d", where, name(peer), received,
                                  decided));
      if (int'(now[chip].pins - start[chip].pins) != sent)
        fail("pins", $sformatf("%s: %0d edge words at the tx pins of %s, LINK_TX_RECORDS rose by %0d", where,
                               int'(now[chip].pins - start[chip].pins), name(chip), sent));
      if (now[chip].overflow[15:0] !== 16'h0 || now[chip].irq !== 32'h0)
        fail("irq", $sformatf("%s: %s OVERFLOW %08h IRQ_STATUS %04h", where, name(chip), now[chip].overflow,
                              now[chip].irq));
      if (now[chip].overflow[31:16] !== unsent_owed[chip])
        fail("unsent", $sformatf("%s: %s OVERFLOW %08h, records of domains %04h issued to no link", where,
                                 name(chip), now[chip].overflow, unsent_owed[chip]));

      // releases in driven order
      first = start[peer].releases;
      seen = released[peer].size() - first;
      if (seen != sent)
        fail("release", $sformatf("%s: %0d records at the fpga ports of %s, %s sent %0d", where, seen,
                                  name(peer), name(chip), sent));
      position = 0;
      for (int index = 0; index < seen; index++) begin
        got = released[peer][first + index];
        while (position < driven[chip].size() && driven[chip][position].bnd !== got.bnd)
          position++;
        if (position == driven[chip].size()) begin
          fail("release", $sformatf("%s: release %0d at %s, link %0d domain %0d bnd %08h, is no edge driven at %s after the release before",
                                    where, index, name(peer), got.link, got.domain, got.bnd, name(chip)));
          break;
        end
        want = driven[chip][position];
        position++;
        if (got.link != 2'(LINK) || got.domain !== want.domain || got.polarity !== want.polarity) begin
          fail("release", $sformatf("%s: release %0d at %s is link %0d domain %0d polarity %b for bnd %08h, expected link %0d domain %0d polarity %b",
                                    where, index, name(peer), got.link, got.domain, got.polarity, got.bnd, LINK,
                                    want.domain, want.polarity));
          break;
        end
        offset = longint'(got.stamp) - longint'(want.bnd[27:0]);
        if (!stamp_offset_known) begin
          stamp_offset_known = 1;
          stamp_offset = offset;
          $display("%s: stamps lie %0d cycles from the bench's cycle of the pin change", where, offset);
        end else if (offset != stamp_offset) begin
          fail("stamp", $sformatf("%s: release %0d at %s has stamp %0d for the change in cycle %0d", where, index,
                                  name(peer), got.stamp, want.bnd[27:0]));
          break;
        end
      end
    end
  endtask

  task automatic run_traffic(int cycles, int odds, int space);
    traffic_odds = odds;
    spacing = space;
    traffic[0] = 1;
    traffic[1] = 1;
    repeat (cycles) @(negedge clk_base);
    traffic[0] = 0;
    traffic[1] = 0;
  endtask

  // cases 5 and 6, a record of A that needs a clean start while B holds the one before it
  // B holds release by replay_en 0, or by a second link enabled with no peer, which never reaches RUN and so
  // never has a valid horizon. A's counter then moves 2^27 + skip ahead, which stands for a long quiet period.
  // In case 7 A re-initializes the link while B holds the record with replay_en 0, so A's next record opens a
  // stay and needs no clean start, and B grants no credit until it has released the record it holds.
  localparam int SPARE_LINK = 2;
  localparam int CLEAN_DOMAIN = 2;
  localparam int HOLD_CYCLES = 600;
  localparam logic [31:0] SPARE_ON = 32'h10 << SPARE_LINK;
  localparam logic [31:0] REINIT = 32'h100 << LINK;
  localparam logic [11:0] SPARE_STATUS = 12'(12'h100 + 12'h20 * SPARE_LINK);
  localparam int HOLD_REPLAY = 0;
  localparam int HOLD_HORIZON = 1;
  localparam int HOLD_REINIT = 2;

  longint counter_shift;

  task automatic toggle_at_a(output logic [31:0] bnd);
    @(negedge clk_base);
    fpga_clk_in[0][CLEAN_DOMAIN] = ~fpga_clk_in[0][CLEAN_DOMAIN];
    bnd = {4'hA, 28'(cycle)};
  endtask

  task automatic clean_start(string where, int hold, int skip);
    bit by_horizon;
    bit by_reinit;
    string wait_tag;
    int held_credits;
    counts_t opening [2];
    counts_t now [2];
    logic [31:0] hold_ctrl;
    logic [31:0] value;
    logic [31:0] bnd [2];
    logic [39:0] expected;
    logic [31:0] adjust;
    int first;
    int seen;
    release_t got;

    // hold at B
    by_horizon = hold == HOLD_HORIZON;
    by_reinit = hold == HOLD_REINIT;
    wait_tag = by_reinit ? "grant" : "clean";
    held_credits = by_reinit ? 0 : FULL_CREDITS - 1;
    hold_ctrl = by_horizon ? CAPTURE | REPLAY | LINK_ON | SPARE_ON : CAPTURE | LINK_ON;
    write_reg(1, REG_CTRL, hold_ctrl);
    if (by_horizon) begin
      repeat (20) @(negedge clk_base);
      read_reg(1, SPARE_STATUS, value);
      if (value[1:0] !== 2'd1 || value[8] !== 1'b0)
        fail("hold", $sformatf("%s: B link %0d LINK_STATUS %08h, expected INIT1 without a valid horizon", where,
                               SPARE_LINK, value));
    end
    wait_credits(0, FULL_CREDITS, where);
    for (int chip = 0; chip < 2; chip++)
      read_counts(chip, opening[chip]);
    first = released[1].size();
    for (int chip = 0; chip < 2; chip++)
      if (opening[chip].irq !== 32'h0)
        fail("irq", $sformatf("%s: %s IRQ_STATUS %04h before the case", where, name(chip), opening[chip].irq));

    // the first record reaches B and stays there
    toggle_at_a(bnd[0]);
    for (int count = 0; count < POLL_READS; count++) begin
      read_reg(1, link_reg(LINK_RX_RECORDS), value);
      if (value === opening[1].rx + 32'd1)
        break;
    end
    if (value !== opening[1].rx + 32'd1)
      fail("hold", $sformatf("%s: B LINK_RX_RECORDS %0d, expected %0d after A's first edge", where, value,
                             opening[1].rx + 32'd1));
    repeat (100) @(negedge clk_base);
    if (released[1].size() != first)
      fail("hold", $sformatf("%s: B released %0d records while holding release", where, released[1].size() - first));

    // the new stay begins with B holding A's record
    if (by_reinit) begin
      write_reg(0, REG_CTRL, CAPTURE | REPLAY | LINK_ON | REINIT);
      wait_run(0);
      wait_run(1);
    end

    // A's counter jumps, then its second record needs a clean start, or opens the stay, and waits for B's credit
    adjust = 32'h0800_0000 + 32'(skip);
    write_reg(0, REG_STAMP_ADJUST, adjust);
    counter_shift += longint'(adjust);
    repeat (10) @(negedge clk_base);
    toggle_at_a(bnd[1]);
    repeat (HOLD_CYCLES) @(negedge clk_base);
    for (int chip = 0; chip < 2; chip++)
      read_counts(chip, now[chip]);
    show_counts({where, ", held"}, 0, now[0]);
    show_counts({where, ", held"}, 1, now[1]);
    if ((now[1].irq & GAP_ERR) !== 32'h0)
      fail("gap", $sformatf("%s: B IRQ_STATUS %04h, gap_err on link %0d from A's second record", where, now[1].irq,
                            LINK));
    if (now[0].tx - opening[0].tx !== 32'd1)
      fail(wait_tag, $sformatf("%s: A LINK_TX_RECORDS rose by %0d while B held A's first record, expected 1", where,
                               now[0].tx - opening[0].tx));
    if (now[1].rx - opening[1].rx !== 32'd1)
      fail("records", $sformatf("%s: B LINK_RX_RECORDS rose by %0d while it held A's first record, expected 1",
                                where, now[1].rx - opening[1].rx));
    if (now[0].credits !== 32'(held_credits))
      fail(wait_tag, $sformatf("%s: A LINK_CREDITS %0d while B held A's first record, expected %0d", where,
                               now[0].credits, held_credits));
    for (int chip = 0; chip < 2; chip++)
      if (now[chip].status[1:0] !== 2'd3)
        fail("run", $sformatf("%s: %s LINK_STATUS %08h, expected RUN", where, name(chip), now[chip].status));

    // release resumes at B
    write_reg(1, REG_CTRL, CAPTURE | REPLAY | LINK_ON);
    for (int count = 0; count < POLL_READS && released[1].size() < first + 2; count++)
      read_reg(1, REG_RELEASED, value);
    repeat (40) @(negedge clk_base);
    wait_credits(0, FULL_CREDITS, where);
    for (int chip = 0; chip < 2; chip++)
      read_counts(chip, now[chip]);
    show_counts(where, 0, now[0]);
    show_counts(where, 1, now[1]);

    // both records accounted for at every step
    if (now[0].captured - opening[0].captured !== 32'd2 || now[0].tx - opening[0].tx !== 32'd2)
      fail("records", $sformatf("%s: A CAPTURED rose by %0d and LINK_TX_RECORDS by %0d, expected 2", where,
                                now[0].captured - opening[0].captured, now[0].tx - opening[0].tx));
    if (int'(now[0].pins - opening[0].pins) != 2)
      fail("pins", $sformatf("%s: %0d edge words at the tx pins of A, expected 2", where,
                             int'(now[0].pins - opening[0].pins)));
    if (now[1].rx - opening[1].rx !== 32'd2 || now[1].released - opening[1].released !== 32'd2)
      fail("records", $sformatf("%s: B LINK_RX_RECORDS rose by %0d and RELEASED by %0d, expected 2", where,
                                now[1].rx - opening[1].rx, now[1].released - opening[1].released));
    for (int chip = 0; chip < 2; chip++) begin
      if (now[chip].irq !== 32'h0 || now[chip].overflow !== 32'h0)
        fail(chip == 1 && (now[1].irq & GAP_ERR) !== 32'h0 ? "gap" : "irq",
             $sformatf("%s: %s IRQ_STATUS %04h OVERFLOW %08h", where, name(chip), now[chip].irq, now[chip].overflow));
      if (now[chip].status[4] !== 1'b0)
        fail("records", $sformatf("%s: %s LINK_STATUS %08h, a record was dropped", where, name(chip),
                                  now[chip].status));
    end

    // B replays both, the second after the first, with the stamps A gave them
    seen = released[1].size() - first;
    if (seen != 2)
      fail("release", $sformatf("%s: %0d records at the fpga ports of B, expected 2", where, seen));
    for (int index = 0; index < seen && index < 2; index++) begin
      got = released[1][first + index];
      expected = 40'(longint'(bnd[index][27:0]) + stamp_offset + counter_shift - (index == 0 ? longint'(adjust) : 0));
      if (got.bnd !== bnd[index] || got.link != 2'(LINK) || got.domain !== 4'(CLEAN_DOMAIN))
        fail("release", $sformatf("%s: release %0d at B is link %0d domain %0d bnd %08h, expected bnd %08h", where,
                                  index, got.link, got.domain, got.bnd, bnd[index]));
      else if (got.stamp !== expected)
        fail("stamp", $sformatf("%s: release %0d at B has stamp %010h, expected %010h", where, index, got.stamp,
                                expected));
    end

    // errors of a failing case are cleared for the next one
    write_both(REG_IRQ_STATUS, 32'h1FFF);
    if (by_horizon) begin
      read_reg(1, SPARE_STATUS, value);
      if (value[1:0] !== 2'd0)
        fail("hold", $sformatf("%s: B link %0d LINK_STATUS %08h after link_en was cleared", where, SPARE_LINK,
                               value));
    end
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] credits_before;
    logic [31:0] rx_before;
    logic [31:0] tx_before;
    logic [31:0] tx_held;
    logic [31:0] tx_later;
    logic [31:0] captured_held;
    logic [31:0] captured_later;
    logic [31:0] overflow;
    longint flits_held;
    int releases_before;
    int lost;
    int collisions;
    counts_t counts;
    logic [31:0] rx_after;
    logic [2:0] seen_offsets;
    int offset;

    void'($value$plusargs("seed=%d", seed));
    $display("loop: link %0d, seed %0d", LINK, seed);
    reset_design();
    monitor_on = 1;

    for (int chip = 0; chip < 2; chip++) begin
      read_reg(chip, REG_ID, value);
      if (value !== ID_VALUE)
        fail("id", $sformatf("%s: ID %08h, expected %08h", name(chip), value, ID_VALUE));
    end

    // case 1, both ends enabled at one edge
    write_both(REG_IRQ_ENABLE, 32'h1FFF);
    write_both(REG_DOMAIN_LINKS_LO, LINKS_MAPPED);
    write_both(REG_DOMAIN_LINKS_HI, LINKS_MAPPED);
    window_start();
    write_both(REG_CTRL, CAPTURE | REPLAY | LINK_ON);
    wait_run(0);
    wait_run(1);
    wait_credits(0, FULL_CREDITS, "bring-up");
    wait_credits(1, FULL_CREDITS, "bring-up");
    show_ignored("bring-up");

    phase_start("case 1");
    run_traffic(2000, 4, 64);
    wait_delivered("case 1");
    check_delivered("case 1", 1);
    for (int chip = 0; chip < 2; chip++) begin
      expect_lost(chip, 0, "case 1");
      wait_credits(chip, FULL_CREDITS, "case 1");
      if (apb_irq[chip] !== 1'b0)
        fail("irq", $sformatf("case 1: %s apb_irq %b", name(chip), apb_irq[chip]));
    end
    show_ignored("case 1");

    // case 2, A taken down alone
    phase_start("case 2");
    credits_before = start[1].credits;
    traffic_odds = 1;
    spacing = 32;
    traffic[1] = 1;
    repeat (100) @(negedge clk_base);
    write_reg(0, REG_CTRL, CAPTURE | REPLAY);
    read_reg(0, link_reg(LINK_RX_RECORDS), rx_before);
    read_reg(1, link_reg(LINK_TX_RECORDS), tx_before);
    releases_before = released[0].size();
    $display("case 2: A link_en cleared, A RX %0d, B TX %0d, B LINK_CREDITS %0d before", rx_before, tx_before,
             credits_before);

    wait_credits(1, 0, "case 2");
    repeat (40) @(negedge clk_base);
    read_reg(1, link_reg(LINK_TX_RECORDS), tx_held);
    read_reg(1, REG_CAPTURED, captured_held);
    flits_held = pins_flits[1];
    repeat (500) @(negedge clk_base);
    read_reg(1, link_reg(LINK_TX_RECORDS), tx_later);
    read_reg(1, REG_CAPTURED, captured_later);
    read_reg(1, REG_OVERFLOW, overflow);
    $display("case 2: B held, TX %0d then %0d, CAPTURED %0d then %0d, OVERFLOW %04h, %0d flits at its tx pins",
             tx_held, tx_later, captured_held, captured_later, overflow, pins_flits[1] - flits_held);
    if (tx_later !== tx_held)
      fail("held", $sformatf("case 2: B LINK_TX_RECORDS went on from %0d to %0d with no credit", tx_held, tx_later));
    if (int'(tx_held - tx_before) <= 0)
      fail("held", $sformatf("case 2: B sent no record after A's clear (TX %0d to %0d)", tx_before, tx_held));
    if (overflow === 32'h0)
      fail("held", "case 2: B OVERFLOW 0000 while its framer holds the link's records back");

    read_reg(0, link_reg(LINK_RX_RECORDS), value);
    if (value !== rx_before)
      fail("received", $sformatf("case 2: A LINK_RX_RECORDS went from %0d to %0d with its link disabled", rx_before,
                                 value));
    for (int index = releases_before; index < released[0].size(); index++)
      if (released[0][index].bnd[31:28] == 4'hB)
        fail("received", $sformatf("case 2: A released B's record bnd %08h at cycle %0d", released[0][index].bnd,
                                   released[0][index].cycle));
    // the edge words of a frame that A's disable cuts reach A before it is DISABLED, and the frame never commits
    lost = int'(tx_later - start[1].tx) - int'(value - start[0].rx);
    $display("case 2: B sent %0d records that A never committed, %0d of them as edge words ignored at A", lost,
             ignored[0].records);
    if (ignored[0].records == 0)
      fail("pins", "case 2: no edge word of B reached A's input register while A was DISABLED");
    else if (lost < ignored[0].records || lost > ignored[0].records + 8)
      fail("pins", $sformatf("case 2: B sent %0d records that A never committed, %0d edge words ignored at A",
                             lost, ignored[0].records));
    show_ignored("case 2");
    expect_lost(0, 1, "case 2");
    expect_lost(1, 0, "case 2");
    read_reg(0, REG_IRQ_STATUS, value);
    if (value !== 32'h0 || apb_irq[0] !== 1'b0)
      fail("irq", $sformatf("case 2: A IRQ_STATUS %04h apb_irq %b with rx_lost set", value, apb_irq[0]));

    // a held framer sends nothing, so rx_lost cleared during the hold stays 0
    clear_lost(0, "case 2, B held");
    repeat (200) @(negedge clk_base);
    expect_lost(0, 0, "case 2, B held");

    // recovery, then both ends brought up one after the other
    traffic[1] = 0;
    write_both(REG_DOMAIN_LINKS_LO, 32'h0);
    write_both(REG_DOMAIN_LINKS_HI, 32'h0);
    write_reg(1, REG_CTRL, CAPTURE | REPLAY);
    repeat (40) @(negedge clk_base);
    read_counts(1, counts);
    show_counts("recovery", 1, counts);
    show_ignored("recovery, both ends down");
    if (counts.overflow[31:16] !== unsent_owed[1])
      fail("unsent", $sformatf("recovery: B OVERFLOW %08h, records of domains %04h issued to no link",
                               counts.overflow, unsent_owed[1]));
    for (int chip = 0; chip < 2; chip++) begin
      clear_lost(chip, "recovery");
      write_reg(chip, REG_OVERFLOW, 32'hFFFF_FFFF);
      unsent_owed[chip] = 16'h0;
      write_reg(chip, REG_IRQ_STATUS, 32'h1FFF);
    end
    repeat (40) @(negedge clk_base);
    expect_lost(0, 0, "recovery, both ends down");
    expect_lost(1, 0, "recovery, both ends down");

    window_start();
    write_reg(0, REG_CTRL, CAPTURE | REPLAY | LINK_ON);
    repeat (40) @(negedge clk_base);
    write_reg(1, REG_CTRL, CAPTURE | REPLAY | LINK_ON);
    wait_run(0);
    wait_run(1);
    wait_credits(0, FULL_CREDITS, "recovery");
    wait_credits(1, FULL_CREDITS, "recovery");
    show_ignored("recovery bring-up");
    if (ignored[1].codes == 0)
      fail("pins", "recovery: no INIT code of A reached B's input register while B was DISABLED");
    expect_lost(0, 0, "recovery bring-up");
    expect_lost(1, 1, "recovery bring-up");
    clear_lost(1, "recovery bring-up");

    write_both(REG_DOMAIN_LINKS_LO, LINKS_MAPPED);
    write_both(REG_DOMAIN_LINKS_HI, LINKS_MAPPED);
    phase_start("recovery");
    run_traffic(1500, 4, 64);
    wait_delivered("recovery");
    check_delivered("recovery", 1);
    expect_lost(0, 0, "recovery");
    expect_lost(1, 0, "recovery");

    // case 3, the right order with edges still driven
    phase_start("case 3");
    traffic_odds = 4;
    spacing = 64;
    traffic[0] = 1;
    traffic[1] = 1;
    repeat (1000) @(negedge clk_base);
    write_reg(0, REG_DOMAIN_LINKS_LO, 32'h0);
    write_reg(0, REG_DOMAIN_LINKS_HI, 32'h0);
    write_reg(1, REG_DOMAIN_LINKS_LO, 32'h0);
    write_reg(1, REG_DOMAIN_LINKS_HI, 32'h0);
    repeat (200) @(negedge clk_base);
    wait_delivered("case 3");
    wait_credits(0, FULL_CREDITS, "case 3");
    wait_credits(1, FULL_CREDITS, "case 3");

    window_start();
    write_reg(0, REG_CTRL, CAPTURE | REPLAY);
    repeat (100) @(negedge clk_base);

    // W1C of rx_lost while a flit arrives every cycle
    collisions = clear_collisions;
    write_reg(0, link_reg(LINK_STATUS), STATUS_LOST);
    read_reg(0, link_reg(LINK_STATUS), value);
    if (value[6] !== 1'b1)
      fail("lost", $sformatf("case 3: A LINK_STATUS %08h after a W1C of rx_lost with B's flits arriving", value));
    if (clear_collisions == collisions)
      fail("wins", "case 3: the W1C of rx_lost at A met no ignored flit at its edge");
    repeat (100) @(negedge clk_base);
    write_reg(1, REG_CTRL, CAPTURE | REPLAY);
    repeat (100) @(negedge clk_base);
    traffic[0] = 0;
    traffic[1] = 0;
    show_ignored("case 3");
    if (ignored[0].records != 0 || ignored[1].flits != 0)
      fail("records", $sformatf("case 3: %0d edge words ignored at A, %0d flits at B", ignored[0].records,
                                ignored[1].flits));
    if (ignored[0].first >= 0)
      $display("case 3: A ignored a flit in %0d of the %0d cycles from its first ignored flit to its last",
               ignored[0].flits, ignored[0].last - ignored[0].first + 1);
    check_delivered("case 3", 0);
    for (int chip = 0; chip < 2; chip++) begin
      read_reg(chip, link_reg(LINK_STATUS), value);
      if (value[4] !== 1'b0)
        fail("records", $sformatf("case 3: %s LINK_STATUS %08h, a record was discarded", name(chip), value));
    end
    expect_lost(0, 1, "case 3, both ends down");
    expect_lost(1, 0, "case 3, both ends down");
    clear_lost(0, "case 3, both ends down");
    repeat (100) @(negedge clk_base);
    expect_lost(0, 0, "case 3, after the clear");

    // case 4, B removes the watched domain's last link, performed at edge W, with a record of it issued at
    // W - 1, W or W + 1. the record of W + 1 goes to no link and sets unsent, the others reach A
    write_reg(0, REG_CTRL, CAPTURE | REPLAY | LINK_ON);
    repeat (40) @(negedge clk_base);
    write_reg(1, REG_CTRL, CAPTURE | REPLAY | LINK_ON);
    wait_run(0);
    wait_run(1);
    wait_credits(0, FULL_CREDITS, "case 4");
    wait_credits(1, FULL_CREDITS, "case 4");
    write_both(REG_DOMAIN_LINKS_LO, LINKS_MAPPED);
    write_both(REG_DOMAIN_LINKS_HI, LINKS_MAPPED);
    seen_offsets = 0;
    for (int delay = 0; delay < 60 && seen_offsets != 3'b111; delay++) begin
      write_reg(1, REG_DOMAIN_LINKS_LO, LINKS_MAPPED);
      write_reg(1, REG_OVERFLOW, 32'hFFFF_0000);
      unsent_owed[1] = 16'h0;
      read_reg(0, link_reg(LINK_RX_RECORDS), rx_before);
      watched_issue = -1;
      links_written = -1;
      fork
        write_reg(1, REG_DOMAIN_LINKS_LO, LINKS_MAPPED & ~(32'hF << (4 * WATCHED)));
        begin
          repeat (delay) @(negedge clk_base);
          fpga_clk_in[1][WATCHED] = ~fpga_clk_in[1][WATCHED];
        end
      join
      repeat (100) @(negedge clk_base);
      read_reg(0, link_reg(LINK_RX_RECORDS), rx_after);
      read_reg(1, REG_OVERFLOW, overflow);
      offset = int'(watched_issue - links_written);
      if (watched_issue < 0 || links_written < 0)
        fail("unsent", $sformatf("case 4: no issue (%0d) or no write (%0d) seen with the edge %0d cycles on",
                                 watched_issue, links_written, delay));
      $display("case 4: record issued at W %s %0d, A LINK_RX_RECORDS %0d to %0d, B OVERFLOW %08h",
               offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, rx_before, rx_after, overflow);
      if (overflow[16 + WATCHED] !== (offset >= 1))
        fail("unsent", $sformatf("case 4: record issued at W %s %0d, B OVERFLOW %08h", offset < 0 ? "-" : "+",
                                 offset < 0 ? -offset : offset, overflow));
      if (rx_after - rx_before != 32'(offset < 1))
        fail("received", $sformatf("case 4: record issued at W %s %0d, A LINK_RX_RECORDS %0d to %0d",
                                   offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, rx_before, rx_after));
      if (offset >= -1 && offset <= 1)
        seen_offsets[offset + 1] = 1'b1;
    end
    if (seen_offsets != 3'b111)
      fail("unsent", $sformatf("case 4: issues at W - 1, W and W + 1 seen as %03b", seen_offsets));

    // cases 5 and 6, a long quiet period at A while B holds A's last record
    write_both(REG_DOMAIN_LINKS_LO, LINKS_MAPPED);
    write_both(REG_DOMAIN_LINKS_HI, LINKS_MAPPED);
    for (int chip = 0; chip < 2; chip++)
      write_reg(chip, REG_OVERFLOW, 32'hFFFF_FFFF);
    clean_start("case 5, replay_en 0 at B", HOLD_REPLAY, 1000);
    clean_start("case 6, a link of B without a horizon", HOLD_HORIZON, 54321);
    clean_start("case 7, a re-init while B holds the record", HOLD_REINIT, 777);

    finish();
  end

endmodule
