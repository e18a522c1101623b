`timescale 1ns/1ps

module stamp_break_tb;
  import link_peer_pkg::*;

  localparam string LOG_PREFIX = "BREAK";

  // capture and links 0 and 1 on, replay off
  localparam logic [31:0] CTRL_UP = 32'h0000_0031;

  // domains 0 to 3 go to link 0, domains 4 to 6 to link 1, the rest nowhere
  localparam logic [31:0] LINKS_LO = 32'h0222_1111;
  localparam int FIRST_DOMAIN = 0;
  localparam int LOW_DOMAINS = 3;
  localparam int FIRST_HIGH_DOMAIN = 3;
  localparam int OTHER_DOMAIN = 4;
  localparam int CALIBRATION_DOMAIN = 6;

  // link 0 records below the boundary, a full frame and one more, ending some cycles before it
  localparam int LOW_RECORDS = 9;
  localparam int LOW_GAP = 7;

  // link 1 records between the boundary and the first high record of link 0
  localparam int OTHER_RECORDS = 8;

  // the edge, counted from the boundary, at which peer 0 sends the credit that lets link 0's first frame start.
  // Any edge from -7 to 0 gives the same frames
  localparam int CREDIT_EDGE = -4;
  localparam logic [39:0] PRESET_LEAD = 40'd300;
  localparam int STATUS_READS = 20;
  localparam int WAIT_LIMIT = 200;

  // the presets only move the counter forward in serial order, and the last trial crosses the wrap
  localparam logic [12:0] HIGHS [5] = '{13'h0000, 13'h0800, 13'h1000, 13'h17FF, 13'h1FFF};
  localparam real WATCHDOG_NS = 200_000.0;

  // restart of link 0 alone, replay off, while each end holds records of the other
  localparam logic [31:0] CTRL_LINK0 = 32'h0000_0011;
  localparam logic [31:0] CTRL_REPLAY = 32'h0000_0002;
  localparam logic [31:0] CTRL_REINIT0 = 32'h0000_0100;
  localparam int HELD_RECORDS = 3;
  localparam logic [39:0] RESTART_STAMP = 40'h00_4000_0000;
  localparam int QUIET_CYCLES = 300;

  // the first pulse of the grant that ends a wait is at rx_credit one edge before the last record waited for is
  // at fpga_rep, and that of a grant at RUN entry two edges after the final INIT2 is at tx_data
  localparam int GRANT_LEAD = 1;
  localparam int GRANT_DELAY = 2;

  typedef struct {
    longint pin_edge;
    peer_record_t record;
  } expected_t;

  `include "cetu_harness.svh"

  longint cycle;

  always @(posedge clk_base)
    cycle++;

  // pin changes, each planned for the cycle that ends at a given edge
  // the boundary word names that edge, so that every record shows where it was captured
  logic [15:0] planned [longint];
  logic [15:0] level = 16'h0;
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

  // counts and stamp_hi of a link's frames from first on
  function automatic bit frames_are(int link, int first, int counts [$], logic [12:0] highs [$]);
    if (frame_count(link) - first != counts.size())
      return 0;
    foreach (counts[index])
      if (received_frame(link, first + index).count != counts[index] ||
          received_frame(link, first + index).stamp_high !== highs[index])
        return 0;
    return 1;
  endfunction

  // the first record of a stay needs no clean start and goes on the first credit. A lower-bound frame begun
  // just before that credit was counted delays it by a cycle, in which a second credit is counted
  task automatic check_first_frame(int index, string where);
    peer_start_t start;
    if (peer0.frame_starts.size() <= index) begin
      fail("first", $sformatf("%s: link 0 sent no record frame in the stay", where));
      return;
    end
    start = peer0.frame_starts[index];
    if (start.credits != 1 && !(start.credits == 2 && start.after_bound))
      fail("first", $sformatf("%s: link 0's first record frame of the stay began with %0d credits%s, expected 1", where,
                              start.credits, start.after_bound ? " right after a lower-bound frame" : ""));
  endtask

  // one run of link 0 records across the 2^27 boundary above high
  // from the second trial on, link 0's first record lies far after its last one, so it waits for a clean start
  // while peer 0 holds one record. The credit that frees it lets the first frame take eight records, whose
  // boundary words leave while link 1 records of the next stamp_hi stand at the framer input, and the ninth waits
  // in the buffer until the first high record is written behind it. The specification leaves open the cycle in
  // which a sent record leaves the buffer, so link 1 records stand at the framer input in every cycle from the
  // boundary until the first high record.
  // In the first trial the first record opens the stay. Peer 0 grants nothing until its record of an earlier stay
  // is released, and the record then goes on the first credit, with the frames after it sized by the credits
  // that follow one a cycle.
  task automatic trial(int number, logic [12:0] high);
    logic [39:0] boundary;
    logic [39:0] preset;
    logic [39:0] calibration;
    logic [39:0] offset;
    logic [39:0] lead;
    longint first;
    longint last;
    longint calibration_edge;
    longint boundary_edge;
    longint low_edge;
    longint high_edge;
    bit opening;
    int records [2];
    int frames [2];
    int start_index;
    expected_t expected [2][$];
    peer_record_t record;
    string where;

    where = $sformatf("trial %0d, stamp_hi %04h", number, high);
    opening = number == 0;
    boundary = {high + 13'd1, 27'h0};
    preset = boundary - PRESET_LEAD;
    for (int link = 0; link < 2; link++) begin
      records[link] = received(link);
      frames[link] = frame_count(link);
    end
    start_index = peer0.frame_starts.size();

    // link 1 holds every credit, link 0 none in the first trial and all but one after
    peer1.release_all();
    if (!opening)
      peer0.give(peer0.held - 1);
    wait_credits(1, PEER_QUEUE_DEPTH, {where, ", before"});
    wait_credits(0, opening ? 0 : PEER_QUEUE_DEPTH - 1, {where, ", before"});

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

    // link 0 records below the boundary, link 1 records above it, then the first record above it on link 0
    lead = boundary - calibration;
    boundary_edge = calibration_edge + longint'(lead);
    low_edge = boundary_edge - LOW_GAP - LOW_RECORDS;
    if (low_edge <= cycle + 2 || boundary_edge > cycle + longint'(PRESET_LEAD)) begin
      fail("setup", $sformatf("%s: the boundary falls at edge %0d, now %0d", where, boundary_edge, cycle));
      return;
    end
    high_edge = boundary_edge + OTHER_RECORDS;
    for (int index = 0; index < LOW_RECORDS; index++)
      expected[0].push_back('{low_edge + index, plan(FIRST_DOMAIN + index % LOW_DOMAINS, low_edge + index,
                                                     boundary - 40'(boundary_edge - low_edge - index))});
    for (int index = 0; index < OTHER_RECORDS; index++)
      expected[1].push_back('{boundary_edge + index, plan(OTHER_DOMAIN + index % 2, boundary_edge + index,
                                                          boundary + 40'(index))});
    expected[0].push_back('{high_edge, plan(FIRST_HIGH_DOMAIN, high_edge, boundary + 40'(OTHER_RECORDS))});

    // with one credit short of 256, or none, link 0 sends nothing, then the credit is counted three edges after it
    // is sent
    while (cycle < boundary_edge + CREDIT_EDGE - 1)
      @(negedge clk_base);
    if (received(0) != records[0] && opening)
      fail("credits", $sformatf("%s: link 0 sent %0d records with no credit", where, received(0) - records[0]));
    else if (received(0) != records[0])
      fail("clean", $sformatf("%s: link 0 sent %0d records with 255 credits, its first record needing a clean start",
                              where, received(0) - records[0]));
    peer0.give(1);

    wait_records(0, records[0] + expected[0].size());
    wait_records(1, records[1] + expected[1].size());
    repeat (20) @(posedge clk_base);
    $display("%s: boundary at edge %0d, link 0 frames%s, link 1 frames%s", where, boundary_edge,
             frame_list(0, frames[0]), frame_list(1, frames[1]));

    for (int link = 0; link < 2; link++) begin
      check_frames(link, frames[link], where);
      check_records(link, records[link], expected[link], where);
    end
    if (opening) begin
      check_first_frame(start_index, where);
      if (peer0.frame_starts.size() > start_index && peer0.frame_starts[start_index].credits == 2) begin
        if (!frames_are(0, frames[0], '{2, 6, 1, 1}, '{high, high, high, high + 13'd1}))
          fail("frames", $sformatf("%s: link 0 frames%s, expected 2x%04h 6x%04h 1x%04h 1x%04h", where,
                                   frame_list(0, frames[0]), high, high, high, high + 13'd1));
      end else if (!frames_are(0, frames[0], '{1, 4, 4, 1}, '{high, high, high, high + 13'd1})) begin
        fail("frames", $sformatf("%s: link 0 frames%s, expected 1x%04h 4x%04h 4x%04h 1x%04h", where,
                                 frame_list(0, frames[0]), high, high, high, high + 13'd1));
      end
    end else if (!frames_are(0, frames[0], '{8, 1, 1}, '{high, high, high + 13'd1})) begin
      fail("frames", $sformatf("%s: link 0 frames%s, expected 8x%04h 1x%04h 1x%04h", where, frame_list(0, frames[0]),
                               high, high, high + 13'd1));
    end
  endtask

  // link 0's credit pulses and the records at fpga_rep, by the edge that loaded them
  longint pulse_edges [$];
  longint replay_edges [$];
  peer_record_t replayed [$];

  always @(negedge clk_base) begin
    if (rx_credit[0] === 1'b1)
      pulse_edges.push_back(cycle);
    if (fpga_rep_valid === 1'b1) begin
      replay_edges.push_back(cycle);
      replayed.push_back('{fpga_rep_time, fpga_rep_domain, fpga_rep_polarity, fpga_rep_bnd});
    end
  end

  // every pulse from edge first on, one a cycle from the edge expected and exactly 256 of them
  task automatic check_grant(longint first, longint expected, string where);
    longint pulses [$];
    foreach (pulse_edges[index])
      if (pulse_edges[index] >= first)
        pulses.push_back(pulse_edges[index]);
    if (pulses.size() == 0) begin
      fail("grant", $sformatf("%s: link 0 pulsed no rx_credit, expected 256 from edge %0d", where, expected));
      return;
    end
    $display("%s: %0d rx_credit pulses at edges %0d to %0d", where, pulses.size(), pulses[0], pulses[$]);
    if (pulses[0] != expected)
      fail("grant", $sformatf("%s: link 0's first rx_credit pulse at edge %0d, expected %0d", where, pulses[0],
                              expected));
    if (pulses.size() != PEER_QUEUE_DEPTH || pulses[$] - pulses[0] != PEER_QUEUE_DEPTH - 1)
      fail("grant", $sformatf("%s: link 0 pulsed rx_credit %0d times from edge %0d to %0d, expected 256 in a row",
                              where, pulses.size(), pulses[0], pulses[$]));
  endtask

  // link 0 restarts by CTRL.reinit while its queue holds three records of peer 0 and peer 0 holds its records.
  // Link 1 is down, so release waits only for replay_en. The design grants nothing until the three are released,
  // and its own first record of the new stay, 2^27 and more after its last one, goes on peer 0's first credit
  // once peer 0 releases. A second re-init with the queue empty grants at once
  task automatic restart();
    logic [31:0] value;
    logic [31:0] committed;
    logic [39:0] earliest;
    logic [39:0] latest;
    longint reinit_edge;
    longint pin_edge;
    int records;
    int start_index;
    int replays;
    peer_record_t record;
    peer_record_t got;
    string where;

    where = "restart";
    write_reg(REG_CTRL, CTRL_LINK0);
    peer1.disable_link();

    // records of peer 0 committed and held
    read_reg(link_reg(0, LINK_RX_RECORDS), committed);
    read_reg(REG_STAMP_LO, value);
    earliest[31:0] = value;
    read_reg(REG_STAMP_HI, value);
    earliest[39:32] = value[7:0];
    for (int index = 0; index < HELD_RECORDS; index++)
      peer0.push(earliest + 40'(index), 4'(8 + index), 1'(index), {8'hC5, 24'(index)});
    for (int reads = 0; reads < STATUS_READS && value !== committed + 32'(HELD_RECORDS); reads++)
      read_reg(link_reg(0, LINK_RX_RECORDS), value);
    if (value !== committed + 32'(HELD_RECORDS)) begin
      fail("setup", $sformatf("%s: link 0 LINK_RX_RECORDS %0d, expected %0d", where, value,
                              committed + 32'(HELD_RECORDS)));
      return;
    end

    // the counter jumps far ahead of link 0's last record, and the link re-initializes
    write_reg(REG_STAMP_PRESET_LO, RESTART_STAMP[31:0]);
    write_reg(REG_STAMP_PRESET_HI, {24'h0, RESTART_STAMP[39:32]});
    write_reg(REG_STAMP_CMD, 32'h1);
    reinit_edge = cycle;
    write_reg(REG_CTRL, CTRL_LINK0 | CTRL_REINIT0);
    wait_run(0);

    // a record of the new stay waits for peer 0's first credit
    records = received(0);
    start_index = peer0.frame_starts.size();
    read_reg(REG_STAMP_LO, value);
    earliest[31:0] = value;
    read_reg(REG_STAMP_HI, value);
    earliest[39:32] = value[7:0];
    pin_edge = cycle + 2;
    record = plan(FIRST_DOMAIN, pin_edge, 40'h0);
    repeat (QUIET_CYCLES) @(negedge clk_base);
    if (received(0) != records)
      fail("credits", $sformatf("%s: link 0 sent %0d records with no credit", where, received(0) - records));
    foreach (pulse_edges[index])
      if (pulse_edges[index] > reinit_edge) begin
        fail("grant", $sformatf("%s: link 0 pulsed rx_credit at edge %0d with the %0d records of peer 0 held", where,
                                pulse_edges[index], HELD_RECORDS));
        break;
      end

    peer0.release_all();
    wait_records(0, records + 1);
    read_reg(REG_STAMP_LO, value);
    latest[31:0] = value;
    read_reg(REG_STAMP_HI, value);
    latest[39:32] = value[7:0];
    check_first_frame(start_index, where);
    if (received(0) != records + 1) begin
      fail("record", $sformatf("%s: link 0 sent %0d records, expected 1", where, received(0) - records));
    end else begin
      got = received_record(0, records);
      if (got.domain !== record.domain || got.polarity !== record.polarity || got.bnd !== record.bnd)
        fail("record", $sformatf("%s: link 0 sent domain %0d polarity %b bnd %08h, expected domain %0d %s", where,
                                 got.domain, got.polarity, got.bnd, record.domain,
                                 $sformatf("polarity %b bnd %08h", record.polarity, record.bnd)));
      else if (stamp_before(got.stamp, earliest) || stamp_before(latest, got.stamp))
        fail("stamp", $sformatf("%s: link 0 record stamp %010h, the counter read %010h before and %010h after", where,
                                got.stamp, earliest, latest));
    end

    // release resumes, and the grant follows the last record held
    replays = replay_edges.size();
    write_reg(REG_CTRL, CTRL_LINK0 | CTRL_REPLAY);
    repeat (PEER_QUEUE_DEPTH + 60) @(negedge clk_base);
    if (replay_edges.size() != replays + HELD_RECORDS) begin
      fail("release", $sformatf("%s: %0d records at fpga_rep, expected %0d", where, replay_edges.size() - replays,
                                HELD_RECORDS));
    end else begin
      for (int index = 0; index < HELD_RECORDS; index++)
        if (replayed[replays + index].bnd !== {8'hC5, 24'(index)} ||
            replayed[replays + index].domain !== 4'(8 + index))
          fail("release", $sformatf("%s: release %0d is domain %0d bnd %08h", where, index,
                                    replayed[replays + index].domain, replayed[replays + index].bnd));
      $display("%s: held records at fpga_rep at edges %0d to %0d", where, replay_edges[replays], replay_edges[$]);
      check_grant(reinit_edge, replay_edges[$] - GRANT_LEAD, {where, ", queue held"});
    end

    // with the queue empty the grant follows the final INIT2
    reinit_edge = cycle;
    write_reg(REG_CTRL, CTRL_LINK0 | CTRL_REPLAY | CTRL_REINIT0);
    wait_run(0);
    repeat (PEER_QUEUE_DEPTH + 60) @(negedge clk_base);
    $display("%s: final INIT2 at edge %0d", where, peer0.init2_edge);
    check_grant(reinit_edge, peer0.init2_edge + GRANT_DELAY, {where, ", queue empty"});

    read_reg(REG_IRQ_STATUS, value);
    if (value !== 32'h0)
      fail("irq", $sformatf("%s: IRQ_STATUS %08h", where, value));
  endtask

  initial begin
    logic [31:0] value;
    int sent [2];

    reset_design();

    // peer 0 holds one record of an earlier stay, which the first trial frees, and each peer frees what it holds
    // before a trial, peer 0 all but one
    write_reg(REG_DOMAIN_LINKS_LO, LINKS_LO);
    write_reg(REG_DOMAIN_LINKS_HI, 32'h0);
    peer0.held = 1;
    bring_up(CTRL_UP, 4'b0011);

    foreach (HIGHS[index])
      trial(index, HIGHS[index]);

    // no edge lost, and every record counted
    read_reg(REG_OVERFLOW, value);
    if (value !== 32'h0)
      fail("capture", $sformatf("OVERFLOW %08h, an edge was dropped", value));
    read_reg(REG_CAPTURED, value);
    if (value !== 32'(toggles))
      fail("capture", $sformatf("CAPTURED %0d, expected %0d", value, toggles));
    sent[0] = (LOW_RECORDS + 1) * $size(HIGHS);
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

    restart();
    finish();
  end

endmodule
