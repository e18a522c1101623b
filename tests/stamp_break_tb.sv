`timescale 1ns/1ps

module stamp_break_tb;
  import link_peer_pkg::*;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_STAMP_PRESET_LO = 12'h018;
  localparam logic [11:0] REG_STAMP_PRESET_HI = 12'h01C;
  localparam logic [11:0] REG_STAMP_CMD = 12'h020;
  localparam logic [11:0] REG_OVERFLOW = 12'h02C;
  localparam logic [11:0] REG_DOMAIN_LINKS_LO = 12'h030;
  localparam logic [11:0] REG_DOMAIN_LINKS_HI = 12'h034;
  localparam logic [11:0] REG_CAPTURED = 12'h03C;
  localparam int LINK_STATUS = 'h00;
  localparam int LINK_CREDITS = 'h04;
  localparam int LINK_TX_RECORDS = 'h18;

  // capture and links 0 and 1 on, replay off
  localparam logic [31:0] CTRL_UP = 32'h0000_0031;

  // domains 0 to 3 go to link 0, domains 4 to 6 to link 1, the rest nowhere
  localparam logic [31:0] LINKS_LO = 32'h0222_1111;
  localparam int FIRST_DOMAIN = 0;
  localparam int SECOND_DOMAIN = 1;
  localparam int LAST_LOW_DOMAIN = 2;
  localparam int FIRST_HIGH_DOMAIN = 3;
  localparam int OTHER_DOMAIN = 4;
  localparam int CALIBRATION_DOMAIN = 6;

  // link 1 records between the boundary and the first high record of link 0
  localparam int OTHER_RECORDS = 8;
  localparam logic [39:0] PRESET_LEAD = 40'd300;
  localparam int STATUS_READS = 20;
  localparam int WAIT_LIMIT = 200;

  // the presets only move the counter forward in serial order, and the last trial crosses the wrap
  localparam logic [12:0] HIGHS [5] = '{13'h0000, 13'h0800, 13'h1000, 13'h17FF, 13'h1FFF};
  localparam real WATCHDOG_NS = 200_000.0;

  typedef struct {
    longint pin_edge;
    peer_record_t record;
  } expected_t;

  function automatic logic [11:0] link_reg(int link, int offset);
    return 12'(12'h100 + 12'h20 * link + offset);
  endfunction

  logic clk_base = 0;
  logic pclk = 0;
  logic rst_n;
  logic presetn;

  logic [31:0] tx_data [4];
  logic tx_valid [4];
  logic rx_credit [4];
  logic [31:0] rx_data [2];
  logic rx_valid [2];
  logic tx_credit [2];
  logic [15:0] fpga_clk_in = 16'h0;
  logic [31:0] fpga_bnd_in = 32'h0;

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

  int errors;
  bit finished;
  longint cycle;

  cetu dut (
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
    .link2_tx_credit(1'b0),
    .link2_rx_data(32'h0),
    .link2_rx_valid(1'b0),
    .link2_rx_credit(rx_credit[2]),
    .link3_tx_data(tx_data[3]),
    .link3_tx_valid(tx_valid[3]),
    .link3_tx_credit(1'b0),
    .link3_rx_data(32'h0),
    .link3_rx_valid(1'b0),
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

  link_peer peer0 (
    .clk(clk_base),
    .in_data(tx_data[0]),
    .in_valid(tx_valid[0]),
    .credit_in(rx_credit[0]),
    .out_data(rx_data[0]),
    .out_valid(rx_valid[0]),
    .credit_out(tx_credit[0])
  );

  link_peer peer1 (
    .clk(clk_base),
    .in_data(tx_data[1]),
    .in_valid(tx_valid[1]),
    .credit_in(rx_credit[1]),
    .out_data(rx_data[1]),
    .out_valid(rx_valid[1]),
    .credit_out(tx_credit[1])
  );

  // clocks
  always #3.57 clk_base = ~clk_base;

  // pclk edges sit on even multiples of 10 ps and rising clk_base edges on odd ones, so the two never meet
  initial begin
    #13.32;
    forever #10 pclk = ~pclk;
  end

  task automatic fail(string tag, string message);
    errors++;
    $display("BREAK ERROR %0.1f ns %s: %s", $realtime, tag, message);
  endtask

  task automatic finish();
    if (finished)
      return;
    finished = 1;
    if (errors == 0)
      $display("BREAK PASS");
    else
      $display("BREAK FAIL %0d errors", errors);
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

  always @(posedge clk_base)
    cycle++;

  // pin changes, each planned for the cycle that ends at a given edge
  // the boundary word names that edge, so that every record shows where it was captured
  logic [15:0] planned [longint];
  logic [15:0] level;
  int toggles;

  always @(negedge clk_base) begin
    if (planned.exists(cycle + 1)) begin
      fpga_clk_in <= fpga_clk_in ^ planned[cycle + 1];
      planned.delete(cycle + 1);
    end
    fpga_bnd_in <= {8'hB5, 24'(cycle + 1)};
  end

  function automatic peer_record_t plan(int domain, longint pin_edge, logic [39:0] stamp);
    planned[pin_edge] = (planned.exists(pin_edge) ? planned[pin_edge] : 16'h0) | (16'h1 << domain);
    level[domain] = ~level[domain];
    toggles++;
    return '{stamp, 4'(domain), level[domain], {8'hB5, 24'(pin_edge)}};
  endfunction

  // apb
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 100);
    rdata = apb_prdata;
    if (waited >= 100)
      fail("apb", $sformatf("apb access to %03h never completed", address));
    else if (apb_pslverr !== 1'b0)
      fail("apb", $sformatf("apb access to %03h gave pslverr %b", address, apb_pslverr));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    apb_access(1, address, value, unused);
  endtask

  task automatic read_reg(logic [11:0] address, output logic [31:0] value);
    apb_access(0, address, 32'h0, value);
  endtask

  task automatic wait_run(int link);
    logic [31:0] value;
    for (int count = 0; count < 40; count++) begin
      read_reg(link_reg(link, LINK_STATUS), value);
      if (value[1:0] === 2'd3 && (link == 0 ? peer0.state : peer1.state) == PEER_RUN)
        return;
    end
    fail("run", $sformatf("link %0d LINK_STATUS %08h, RUN not reached in 40 reads", link, value));
  endtask

  task automatic wait_credits(int link, logic [31:0] count, string where);
    logic [31:0] value;
    for (int reads = 0; reads < STATUS_READS; reads++) begin
      read_reg(link_reg(link, LINK_CREDITS), value);
      if (value === count)
        return;
    end
    fail("setup", $sformatf("%s: link %0d LINK_CREDITS %0d, expected %0d", where, link, value, count));
  endtask

  // the design's frames as the peers parsed them
  function automatic int received(int link);
    return link == 0 ? peer0.rx_records.size() : peer1.rx_records.size();
  endfunction

  function automatic peer_record_t received_record(int link, int index);
    return link == 0 ? peer0.rx_records[index] : peer1.rx_records[index];
  endfunction

  function automatic int frame_count(int link);
    return link == 0 ? peer0.rx_frames.size() : peer1.rx_frames.size();
  endfunction

  function automatic peer_rx_frame_t received_frame(int link, int index);
    return link == 0 ? peer0.rx_frames[index] : peer1.rx_frames[index];
  endfunction

  function automatic int frame_of(int link, int record_index);
    for (int index = frame_count(link) - 1; index >= 0; index--)
      if (received_frame(link, index).first_record <= record_index)
        return index;
    return -1;
  endfunction

  task automatic wait_records(int link, int count);
    for (int waited = 0; waited < WAIT_LIMIT && received(link) < count; waited++)
      @(posedge clk_base);
  endtask

  function automatic string frame_list(int link, int first);
    string text;
    peer_rx_frame_t frame;
    for (int index = first; index < frame_count(link); index++) begin
      frame = received_frame(link, index);
      text = {text, $sformatf(" %0dx%04h", frame.count, frame.stamp_high)};
    end
    return text == "" ? " none" : text;
  endfunction

  task automatic check_frames(int link, int first, string where);
    peer_rx_frame_t frame;
    for (int index = first; index < frame_count(link); index++) begin
      frame = received_frame(link, index);
      if (!frame.crc_good || !frame.reserved_zero || frame.count < 1 || frame.count > 8)
        fail("format", $sformatf("%s: link %0d frame %0d, count %0d, crc %s, reserved bits %s", where, link, index,
                                 frame.count, frame.crc_good ? "good" : "bad",
                                 frame.reserved_zero ? "zero" : "set"));
    end
  endtask

  // every record from first on, in order, with the stamp rebuilt from its frame's header
  task automatic check_records(int link, int first, expected_t expected [$], string where);
    peer_record_t got;
    peer_record_t want;
    peer_rx_frame_t frame;
    int seen;
    int frame_index;
    seen = received(link) - first;
    for (int index = 0; index < expected.size(); index++) begin
      want = expected[index].record;
      if (index >= seen) begin
        fail("record", $sformatf("%s: link %0d sent no record %0d (domain %0d, pin change before edge %0d)", where,
                                 link, index, want.domain, expected[index].pin_edge));
        continue;
      end
      got = received_record(link, first + index);
      if (got.domain !== want.domain || got.polarity !== want.polarity || got.bnd !== want.bnd) begin
        fail("record", $sformatf("%s: link %0d record %0d is domain %0d polarity %b bnd %08h, expected domain %0d %s",
                                 where, link, index, got.domain, got.polarity, got.bnd, want.domain,
                                 $sformatf("polarity %b bnd %08h", want.polarity, want.bnd)));
        continue;
      end
      if (got.stamp !== want.stamp) begin
        frame_index = frame_of(link, first + index);
        frame = received_frame(link, frame_index);
        fail("stamp", $sformatf("%s: link %0d record %0d (domain %0d) in a frame of %0d with stamp_hi %04h %s",
                                where, link, index, got.domain, frame.count, frame.stamp_high,
                                $sformatf("rebuilds as %010h, captured as %010h", got.stamp, want.stamp)));
      end
    end
    for (int index = expected.size(); index < seen; index++) begin
      got = received_record(link, first + index);
      fail("record", $sformatf("%s: link %0d sent an unexpected record %0d, domain %0d bnd %08h", where, link, index,
                               got.domain, got.bnd));
    end
  endtask

  // one run of link 0 records across the 2^27 boundary above high
  // the specification leaves open the cycle in which a record that is sent leaves the buffer, so link 1 records
  // of the next stamp_hi stand at the framer input in every cycle from the boundary until the first record after it
  task automatic trial(int number, logic [12:0] high);
    logic [39:0] boundary;
    logic [39:0] preset;
    logic [39:0] calibration;
    logic [39:0] offset;
    logic [39:0] lead;
    longint first;
    longint last;
    longint calibration_edge;
    longint low_edge;
    longint high_edge;
    int records [2];
    int frames [2];
    expected_t expected [2][$];
    peer_record_t record;
    string where;

    where = $sformatf("trial %0d, stamp_hi %04h", number, high);
    boundary = {high + 13'd1, 27'h0};
    preset = boundary - PRESET_LEAD;
    for (int link = 0; link < 2; link++) begin
      records[link] = received(link);
      frames[link] = frame_count(link);
    end

    // link 0 has exactly the credit for the first record
    wait_credits(0, 0, {where, ", before"});
    peer0.give(1);
    wait_credits(0, 1, {where, ", one credit given"});

    write_reg(REG_STAMP_PRESET_LO, preset[31:0]);
    write_reg(REG_STAMP_PRESET_HI, {24'h0, preset[39:32]});
    first = cycle;
    write_reg(REG_STAMP_CMD, 32'h1);
    last = cycle;

    // the stamp of one edge on link 1 places the counter
    calibration_edge = cycle + 2;
    record = plan(CALIBRATION_DOMAIN, calibration_edge, 40'h0);
    wait_records(1, records[1] + 1);
    if (received(1) <= records[1]) begin
      fail("setup", $sformatf("%s: link 1 sent no record for the edge before edge %0d", where, calibration_edge));
      return;
    end
    calibration = received_record(1, records[1]).stamp;
    record.stamp = calibration;
    expected[1].push_back('{calibration_edge, record});

    // the counter equals the preset in the cycle after the performing edge, which lies between first and last
    offset = calibration - preset;
    if (offset < 40'(calibration_edge - last) || offset > 40'(calibration_edge - first))
      fail("preset", $sformatf("%s: the edge before edge %0d has stamp %010h, preset %010h written at edges %0d to %0d",
                               where, calibration_edge, calibration, preset, first, last));

    // three records below the boundary, link 1 records above it, then the first record above it on link 0
    lead = boundary - 40'd1 - calibration;
    low_edge = calibration_edge + longint'(lead);
    if (low_edge - 2 <= cycle + 2 || low_edge > cycle + longint'(PRESET_LEAD)) begin
      fail("setup", $sformatf("%s: the boundary falls at edge %0d, now %0d", where, low_edge + 1, cycle));
      return;
    end
    high_edge = low_edge + OTHER_RECORDS + 1;
    expected[0].push_back('{low_edge - 2, plan(FIRST_DOMAIN, low_edge - 2, boundary - 40'd3)});
    expected[0].push_back('{low_edge - 1, plan(SECOND_DOMAIN, low_edge - 1, boundary - 40'd2)});
    expected[0].push_back('{low_edge, plan(LAST_LOW_DOMAIN, low_edge, boundary - 40'd1)});
    for (int index = 0; index < OTHER_RECORDS; index++)
      expected[1].push_back('{low_edge + 1 + index, plan(OTHER_DOMAIN + index % 2, low_edge + 1 + index,
                                                         boundary + 40'(index))});
    expected[0].push_back('{high_edge, plan(FIRST_HIGH_DOMAIN, high_edge, boundary + 40'(OTHER_RECORDS))});

    // with its one credit link 0 sends the first record alone and holds the rest in its buffer
    while (cycle < high_edge + 20)
      @(posedge clk_base);
    if (received(0) != records[0] + 1)
      fail("setup", $sformatf("%s: link 0 sent %0d records before its credits were granted, expected 1", where,
                              received(0) - records[0]));

    // the credits for the three held records arrive one a cycle, so the first frame after them takes one record
    // and the second starts with enough credits for the rest of the run
    peer0.give(3);
    wait_records(0, records[0] + expected[0].size());
    wait_records(1, records[1] + expected[1].size());
    repeat (20) @(posedge clk_base);
    $display("%s: boundary after edge %0d, link 0 frames%s, link 1 frames%s", where, low_edge, frame_list(0, frames[0]),
             frame_list(1, frames[1]));

    for (int link = 0; link < 2; link++) begin
      check_frames(link, frames[link], where);
      check_records(link, records[link], expected[link], where);
    end
  endtask

  initial begin
    logic [31:0] value;
    int sent [2];

    // reset
    rst_n = 1'b1;
    presetn = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    level = 16'h0;
    #0.001;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (12) @(negedge clk_base);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk_base);
    rst_n = 1'b1;
    repeat (10) @(negedge clk_base);

    // link 0 gets its credits one trial at a time, link 1 enough for the whole run
    write_reg(REG_DOMAIN_LINKS_LO, LINKS_LO);
    write_reg(REG_DOMAIN_LINKS_HI, 32'h0);
    peer0.grant = 0;
    peer1.grant = 128;
    write_reg(REG_CTRL, CTRL_UP);
    peer0.enable();
    peer1.enable();
    wait_run(0);
    wait_run(1);

    foreach (HIGHS[index])
      trial(index, HIGHS[index]);

    // no edge lost, and every record counted
    read_reg(REG_OVERFLOW, value);
    if (value !== 32'h0)
      fail("capture", $sformatf("OVERFLOW %08h, an edge was dropped", value));
    read_reg(REG_CAPTURED, value);
    if (value !== 32'(toggles))
      fail("capture", $sformatf("CAPTURED %0d, expected %0d", value, toggles));
    sent[0] = 4 * $size(HIGHS);
    sent[1] = (1 + OTHER_RECORDS) * $size(HIGHS);
    for (int link = 0; link < 2; link++) begin
      read_reg(link_reg(link, LINK_TX_RECORDS), value);
      if (value !== 32'(sent[link]))
        fail("record", $sformatf("link %0d LINK_TX_RECORDS %0d, expected %0d", link, value, sent[link]));
    end
    if (peer0.rx_cut != 0 || peer1.rx_cut != 0 || peer0.rx_bad_bounds != 0 || peer1.rx_bad_bounds != 0)
      fail("format", $sformatf("frames cut short %0d and %0d, bad lower-bound frames %0d and %0d", peer0.rx_cut,
                               peer1.rx_cut, peer0.rx_bad_bounds, peer1.rx_bad_bounds));
    $display("lower-bound frames %0d and %0d", peer0.rx_bounds, peer1.rx_bounds);

    read_reg(REG_IRQ_STATUS, value);
    if (value !== 32'h0)
      fail("irq", $sformatf("IRQ_STATUS %08h", value));

    finish();
  end

endmodule
