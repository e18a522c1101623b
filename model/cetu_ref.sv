package cetu_ref;

  localparam int QUEUE_ENTRIES = 256;
  localparam int LATENCY_BOUND = 8;

  typedef struct packed {
    logic [39:0] stamp;
    logic [3:0] domain;
    logic polarity;
    logic [31:0] bnd;
  } rec_t;

  typedef struct packed {
    logic [63:0] cycle;
    logic [39:0] value;
    logic valid;
  } promise_t;

  typedef struct packed {
    longint edge0;
    logic [3:0] domain;
    logic polarity;
    logic [31:0] bnd;
    logic uncontended;
  } edge_t;

  int errors;
  int expected_failures;

  // a self-test that provokes a failure on purpose announces it first
  function automatic void fail(string what);
    if (expected_failures > 0) begin
      expected_failures--;
      $display("expected complaint: %s", what);
      return;
    end
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL %0t %s", $time, what);
  endfunction

  // serial order modulo 2^40
  function automatic bit serial_before(input logic [39:0] a, input logic [39:0] b);
    logic [39:0] diff;
    diff = a - b;
    return diff[39];
  endfunction

  function automatic bit order_before(input logic [39:0] stamp_a, input int link_a,
                                      input logic [39:0] stamp_b, input int link_b);
    return serial_before(stamp_a, stamp_b) || (stamp_a == stamp_b && link_a < link_b);
  endfunction

  function automatic logic [15:0] crc_half(input logic [15:0] crc, input logic [15:0] half);
    logic [15:0] value;
    value = crc;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (value[15] ^ half[bit_index])
        value = (value << 1) ^ 16'h1021;
      else
        value = value << 1;
    end
    return value;
  endfunction

  function automatic logic [15:0] crc_flit(input logic [15:0] crc, input logic [31:0] flit);
    return crc_half(crc_half(crc, flit[31:16]), flit[15:0]);
  endfunction

  function automatic string rec_text(input rec_t rec);
    return $sformatf("stamp %010h domain %0d pol %0d bnd %08h", rec.stamp, rec.domain, rec.polarity, rec.bnd);
  endfunction

  // release scoreboard: what every peer has committed and promised at the DUT pins
  class cetu_ref_board;

    rec_t committed[4][$];
    longint commit_cycle[4][$];
    logic [39:0] promise[4];
    bit promise_valid[4];
    promise_t trail[4][$];
    logic [39:0] last_stamp;
    int last_link;
    bit last_valid;
    int released_total;
    int committed_total[4];
    longint released_commit[4];
    longint now;

    // release rule: links with link_en set, and replay_en
    bit in_rule[4];
    bit requested[4];
    bit settling[4];
    bit replay;
    bit replay_requested;
    bit replay_settling;
    bit settle_due;
    longint settle_at;
    longint rule_changed;

    // records that the design discarded from the queue of a link out of the rule
    rec_t discarded[4][$];
    longint discard_cycle[4][$];
    int dropped_since[4];
    int released_link[4];

    function new();
      last_stamp = 40'h0;
      for (int link = 0; link < 4; link++) begin
        promise[link] = 40'h0;
        released_commit[link] = -1;
      end
    endfunction

    function void note_promise(int link, longint cycle);
      promise_t entry;
      entry.cycle = 64'(cycle);
      entry.value = promise[link];
      entry.valid = promise_valid[link];
      trail[link].push_back(entry);
      while (trail[link].size() > 1 && longint'(trail[link][1].cycle) + 400 < now)
        void'(trail[link].pop_front());
    endfunction

    // a link whose link_en is cleared takes no horizon, and its commits go straight to the discarded records
    function void commit(int link, rec_t rec, longint cycle);
      committed_total[link]++;
      if (!requested[link] && !settling[link]) begin
        discard_record(link, rec, cycle);
        return;
      end
      if (promise_valid[link] && serial_before(rec.stamp, promise[link]))
        fail($sformatf("peer %0d committed %s below its own promise %010h", link, rec_text(rec), promise[link]));
      committed[link].push_back(rec);
      commit_cycle[link].push_back(cycle);
      if (!requested[link])
        return;
      promise[link] = rec.stamp;
      promise_valid[link] = 1;
      note_promise(link, cycle);
    endfunction

    function void bound(int link, logic [39:0] value);
      if (!requested[link])
        return;
      if (promise_valid[link] && serial_before(value, promise[link]))
        fail($sformatf("peer %0d bound %010h below %010h", link, value, promise[link]));
      promise[link] = value;
      promise_valid[link] = 1;
      note_promise(link, now);
    endfunction

    function void invalidate(int link);
      promise_valid[link] = 0;
      note_promise(link, now);
    endfunction

    // the design stopped accepting frames on a link from cycle `from` on, so the commits and bounds
    // delivered since are taken back, and their records are returned in order
    function void cut(int link, longint from, output rec_t dropped[$]);
      dropped.delete();
      if (released_commit[link] >= from)
        fail($sformatf("link %0d released a record whose tail reached it at %0d, after it stopped accepting at %0d",
                       link, released_commit[link], from));
      while (commit_cycle[link].size() > 0 && commit_cycle[link][$] >= from) begin
        dropped.push_front(committed[link].pop_back());
        void'(commit_cycle[link].pop_back());
        committed_total[link]--;
      end
      while (trail[link].size() > 1 && longint'(trail[link][$].cycle) >= from)
        void'(trail[link].pop_back());
      if (trail[link].size() > 0 && longint'(trail[link][$].cycle) < from) begin
        promise[link] = trail[link][$].value;
        promise_valid[link] = trail[link][$].valid;
      end else begin
        promise_valid[link] = 0;
      end
      note_promise(link, now);
    endfunction

    function void discard_record(int link, rec_t rec, longint cycle);
      discarded[link].push_back(rec);
      discard_cycle[link].push_back(cycle);
      dropped_since[link]++;
      if (discarded[link].size() > 4096) begin
        void'(discarded[link].pop_front());
        void'(discard_cycle[link].pop_front());
      end
    endfunction

    // records of a link that left the rule are discarded, never released
    function void discard_queue(int link);
      while (committed[link].size() > 0) begin
        discard_record(link, committed[link].pop_front(), commit_cycle[link].pop_front());
      end
    endfunction

    // the design took no frame whose tail reached its pins from cycle `from` on, after link_en was cleared
    function void cut_disabled(int link, longint from);
      if (released_commit[link] >= from)
        fail($sformatf("link %0d released a record whose tail reached it at %0d, after link_en was cleared at %0d",
                       link, released_commit[link], from));
      while (commit_cycle[link].size() > 0 && commit_cycle[link][$] >= from) begin
        void'(committed[link].pop_back());
        void'(commit_cycle[link].pop_back());
        committed_total[link]--;
      end
      while (discard_cycle[link].size() > 0 && discard_cycle[link][$] >= from) begin
        void'(discarded[link].pop_back());
        void'(discard_cycle[link].pop_back());
        committed_total[link]--;
        if (dropped_since[link] > 0)
          dropped_since[link]--;
      end
    endfunction

    function bit was_discarded(int link, rec_t rec);
      foreach (discarded[link][index])
        if (discarded[link][index] == rec)
          return 1;
      return 0;
    endfunction

    // LINK_STATUS.dropped is due when a record was discarded since software last cleared it
    function bit dropped_expected(int link);
      return dropped_since[link] > 0;
    endfunction

    function void dropped_cleared(int link);
      dropped_since[link] = 0;
    endfunction

    // a CTRL write starts: links and replay_en that change are left unchecked until it has settled. a link
    // enabled again has no horizon until its peer's first bound or commit after RUN.
    function void rule_write(logic [3:0] links, bit replay_en);
      for (int link = 0; link < 4; link++) begin
        if (links[link] == requested[link])
          continue;
        settling[link] = 1;
        requested[link] = links[link];
        invalidate(link);
      end
      if (replay_en != replay_requested) begin
        replay_settling = 1;
        replay_requested = replay_en;
      end
    endfunction

    function void rule_settles(longint cycle);
      settle_due = 1;
      settle_at = cycle;
    endfunction

    function void tick(longint cycle);
      now = cycle;
      if (!settle_due || cycle < settle_at)
        return;
      for (int link = 0; link < 4; link++) begin
        in_rule[link] = requested[link];
        settling[link] = 0;
        if (!in_rule[link])
          discard_queue(link);
      end
      replay = replay_requested;
      replay_settling = 0;
      settle_due = 0;
      rule_changed = cycle;
    endfunction

    // every record still in the design is lost by rst_n, and CTRL returns to 0
    function void flush_all();
      for (int link = 0; link < 4; link++) begin
        committed[link].delete();
        commit_cycle[link].delete();
        promise_valid[link] = 0;
        note_promise(link, now);
        in_rule[link] = 0;
        requested[link] = 0;
        settling[link] = 0;
        discarded[link].delete();
        discard_cycle[link].delete();
        dropped_since[link] = 0;
      end
      replay = 0;
      replay_requested = 0;
      replay_settling = 0;
      settle_due = 0;
      rule_changed = now;
      last_valid = 0;
    endfunction

    function int held(int link);
      return committed[link].size();
    endfunction

    function int held_total();
      return held(0) + held(1) + held(2) + held(3);
    endfunction

    function int members();
      int count;
      count = 0;
      for (int link = 0; link < 4; link++)
        count += in_rule[link];
      return count;
    endfunction

    function void release_record(int link, rec_t rec, logic [39:0] counter, bit counter_known);
      logic [39:0] age;
      released_total++;
      released_link[link]++;

      if (!replay && !replay_settling)
        fail($sformatf("release on link %0d of %s with replay_en 0", link, rec_text(rec)));
      if (!in_rule[link] && !settling[link])
        fail($sformatf("release on link %0d of %s, a link out of the release rule", link, rec_text(rec)));
      if ((committed[link].size() == 0 || committed[link][0] != rec) && was_discarded(link, rec))
        fail($sformatf("release on link %0d of %s, a record discarded when the link left the rule", link, rec_text(rec)));
      if (committed[link].size() == 0) begin
        fail($sformatf("release on link %0d of %s, nothing committed there", link, rec_text(rec)));
        return;
      end
      if (committed[link][0] != rec)
        fail($sformatf("release on link %0d of %s, expected %s", link, rec_text(rec), rec_text(committed[link][0])));

      // one peer can send several records of one stamp
      if (last_valid && order_before(rec.stamp, link, last_stamp, last_link))
        fail($sformatf("replay went back: (%010h, %0d) after (%010h, %0d)", rec.stamp, link, last_stamp, last_link));

      for (int other = 0; other < 4; other++) begin
        if (other == link || !in_rule[other] || settling[other])
          continue;
        if (committed[other].size() > 0) begin
          if (order_before(committed[other][0].stamp, other, rec.stamp, link))
            fail($sformatf("(%010h, %0d) released while link %0d holds older %010h", rec.stamp, link, other, committed[other][0].stamp));
        end else if (!promise_valid[other]) begin
          fail($sformatf("(%010h, %0d) released while link %0d has no horizon", rec.stamp, link, other));
        end else begin
          if (order_before(promise[other], other, rec.stamp, link) || (promise[other] == rec.stamp && other < link))
            fail($sformatf("(%010h, %0d) released past link %0d horizon %010h", rec.stamp, link, other, promise[other]));
          age = counter - promise[other];
          if (counter_known && age[39:38] == 2'b01 && age[37:5] != 0)
            fail($sformatf("(%010h, %0d) released past stale horizon %010h of link %0d", rec.stamp, link, promise[other], other));
        end
      end

      released_commit[link] = commit_cycle[link][0];
      committed[link].pop_front();
      commit_cycle[link].pop_front();
      last_stamp = rec.stamp;
      last_link = link;
      last_valid = 1;
    endfunction

    // steady state: every link in the rule holds enough records that reached its head long ago
    function bit steady(longint cycle, int age, int depth);
      if (members() == 0 || settle_due)
        return 0;
      for (int link = 0; link < 4; link++)
        if (settling[link])
          return 0;
      for (int link = 0; link < 4; link++) begin
        if (!in_rule[link])
          continue;
        if (committed[link].size() < depth)
          return 0;
        if (commit_cycle[link][depth-1] > cycle - age)
          return 0;
      end
      return 1;
    endfunction

    // the promise of a link that stayed valid from `since` on, at its value of then
    function bit promise_since(int link, longint since, output logic [39:0] value);
      value = 40'h0;
      for (int index = trail[link].size() - 1; index >= 0; index--) begin
        if (!trail[link][index].valid)
          return 0;
        if (longint'(trail[link][index].cycle) <= since) begin
          value = trail[link][index].value;
          return 1;
        end
      end
      return 0;
    endfunction

    // the first head in (stamp, link) order may leave, judged only on commits and promises that
    // reached the pins `age` cycles ago or earlier, with the rule unchanged since
    function bit due(longint cycle, int age, logic [39:0] counter, bit counter_known);
      int first;
      logic [39:0] value;
      logic [39:0] lag;
      if (!replay || replay_settling || settle_due || cycle - rule_changed < age)
        return 0;
      for (int link = 0; link < 4; link++)
        if (settling[link])
          return 0;
      first = -1;
      for (int link = 0; link < 4; link++)
        if (in_rule[link] && committed[link].size() > 0 &&
            (first < 0 || order_before(committed[link][0].stamp, link, committed[first][0].stamp, first)))
          first = link;
      if (first < 0 || commit_cycle[first][0] > cycle - age)
        return 0;
      for (int other = 0; other < 4; other++) begin
        if (other == first || !in_rule[other])
          continue;
        if (committed[other].size() > 0) begin
          if (commit_cycle[other][0] > cycle - age)
            return 0;
          continue;
        end
        if (!promise_since(other, cycle - age, value))
          return 0;
        if (!order_before(committed[first][0].stamp, first, value, other))
          return 0;
        lag = counter - value;
        if (!counter_known || lag[39:37] != 0)
          return 0;
      end
      return 1;
    endfunction

  endclass

  // capture scoreboard: edges driven at the east pins against records taken at the west pins
  class cetu_ref_capture;

    edge_t expected[4][$];
    logic [39:0] offset;
    bit offset_known;
    logic [39:0] approx;
    bit lenient[4];
    bit active[4];
    int skipped[16];
    int max_latency;
    int measured;
    int received;

    function new();
      offset = 40'h0;
      approx = 40'h0;
    endfunction

    function void set_approx(logic [39:0] value);
      approx = value;
      offset_known = 0;
    endfunction

    function logic [39:0] counter_at(longint cycle);
      return 40'(cycle) + offset;
    endfunction

    // an init flit carries the low 24 bits of the sender's counter
    function void init_flit(int link, logic [23:0] low, longint cycle);
      logic [39:0] guess;
      logic [23:0] delta;
      if (offset_known) begin
        guess = counter_at(cycle);
        if (guess[23:0] != low)
          fail($sformatf("link %0d init flit stamp %06h, counter should be %06h", link, low, guess[23:0]));
        return;
      end
      guess = 40'(cycle) + approx;
      delta = low - guess[23:0];
      offset = approx + {{16{delta[23]}}, delta};
      offset_known = 1;
    endfunction

    function void flush(int link);
      expected[link].delete();
    endfunction

    function void add(int link, edge_t item);
      if (active[link])
        expected[link].push_back(item);
    endfunction

    function void check(int link, rec_t rec, longint pin_cycle);
      edge_t item;
      logic [39:0] stamp;
      int latency;
      received++;
      forever begin
        if (expected[link].size() == 0) begin
          if (!lenient[link])
            fail($sformatf("link %0d sent %s, no edge expected", link, rec_text(rec)));
          return;
        end
        item = expected[link].pop_front();
        if (!offset_known) begin
          offset = rec.stamp - 40'(item.edge0);
          offset_known = 1;
        end
        stamp = counter_at(item.edge0);
        if (item.domain == rec.domain && item.polarity == rec.polarity && item.bnd == rec.bnd && stamp == rec.stamp)
          break;
        if (!lenient[link]) begin
          fail($sformatf("link %0d sent %s, expected stamp %010h domain %0d pol %0d bnd %08h",
                         link, rec_text(rec), stamp, item.domain, item.polarity, item.bnd));
          return;
        end
        // a record captured before the link was watched again
        if (serial_before(rec.stamp, stamp) || (rec.stamp == stamp && rec.domain < item.domain)) begin
          expected[link].push_front(item);
          return;
        end
        skipped[item.domain]++;
      end

      latency = int'(pin_cycle - item.edge0);
      if (item.uncontended) begin
        measured++;
        if (latency > max_latency)
          max_latency = latency;
        if (latency > LATENCY_BOUND)
          fail($sformatf("link %0d capture latency %0d for domain %0d", link, latency, rec.domain));
      end
    endfunction

    // edges still owed on a link whose drops are allowed were dropped at capture
    function void drop_outstanding(int link);
      while (expected[link].size() > 0)
        skipped[expected[link].pop_front().domain]++;
    endfunction

    function int outstanding(int link);
      return expected[link].size();
    endfunction

    // edges still owed after capture_en was cleared were never captured, and the first of them gives the
    // performing edge of that write
    function int withdraw(int link, output longint first_edge0);
      first_edge0 = -1;
      withdraw = expected[link].size();
      if (withdraw > 0)
        first_edge0 = expected[link][0].edge0;
      expected[link].delete();
    endfunction

  endclass

  // one peer chip as seen from one link, with its own wire delay each way
  class cetu_link_peer;

    localparam int DISABLED = 0;
    localparam int INIT1 = 1;
    localparam int INIT2 = 2;
    localparam int RUN = 3;

    localparam int KIND_IDLE = 0;
    localparam int KIND_INIT = 1;
    localparam int KIND_RECORD_TAIL = 2;
    localparam int KIND_BOUND_TAIL = 3;
    localparam int KIND_ABORT = 4;
    localparam int KIND_OTHER = 5;

    int link;
    int delay;
    cetu_ref_board board;
    cetu_ref_capture capture;

    int state;
    int init_timer;
    bit init1_sent;
    bit init2_sent;
    bit code_kept;
    bit final_due;
    logic [39:0] counter;

    // own record stream
    rec_t pending[$];
    rec_t sent[$];
    rec_t lost[$];
    rec_t pushed[$];
    bit log_pushes;
    logic [39:0] floor;
    bit auto_generate;
    bit floor_follows;
    int generate_percent;
    int generate_lag;
    int generate_limit;
    int domain_next;

    // framer
    logic [31:0] tx_flits[$];
    int tx_kind[$];
    int tx_count[$];
    logic [39:0] tx_bound[$];
    bit tx_bad[$];
    int credits;
    bit hold_tx;
    bit hold_bounds;
    int corrupt;
    logic [39:0] last_bound_sent;
    bit bound_sent_valid;
    bit design_down;
    bit restart_expected;
    bit cut_expected;
    longint tail_cycles[$];
    int cuts;
    int cut_records;
    int cut_last_kept;
    int cut_first_dropped;
    int init_period;
    logic [3:0] code_reserved;

    // the design's init flits as seen at its pins
    int design_code;
    longint design_code_cycle;
    bit final_seen;
    bit cadence_check;
    longint code_arrival[$];
    longint init2_due;
    int positions_owed;
    bit restart_window;
    int design_init1_count;
    int design_init2_count;

    // frame sizes as sent by the design
    bit log_frames;
    int frame_counts[$];

    // wire toward the design
    logic [31:0] out_data[$];
    bit out_valid[$];
    bit out_credit[$];
    int out_kind[$];
    int out_count[$];
    logic [39:0] out_bound[$];
    bit out_bad[$];

    // wire from the design
    logic [31:0] in_data[$];
    bit in_valid[$];
    bit in_credit[$];
    longint in_cycle[$];

    // receiver and checker
    int rx_phase;
    int rx_count;
    int rx_index;
    logic [15:0] rx_crc;
    logic [12:0] rx_hi;
    logic [31:0] rx_edge;
    logic [31:0] rx_flit0;
    rec_t rx_frame[$];
    longint rx_pin_cycle[$];
    int design_credits;
    int occupancy;
    int grant_count;
    int drain_percent;
    bit withhold;
    logic [39:0] last_bound_rx;
    bit bound_rx_valid;
    bit counter_moving;
    rec_t last_rec_rx;
    bit rec_rx_valid;

    // counts
    int records_rx;
    int bounds_rx;
    int records_tx;
    int frames_tx;
    int bounds_tx;
    int run_entries;

    function new(int link_index, cetu_ref_board board_handle, cetu_ref_capture capture_handle);
      link = link_index;
      counter = 40'h0;
      floor = 40'h0;
      last_bound_sent = 40'h0;
      last_bound_rx = 40'h0;
      rx_crc = 16'hFFFF;
      board = board_handle;
      capture = capture_handle;
      delay = 1;
      state = DISABLED;
      generate_percent = 50;
      generate_lag = 40;
      generate_limit = 16;
      floor_follows = 1;
      drain_percent = 100;
      init_period = 4;
      cadence_check = 1;
      code_reserved = 4'h0;
    endfunction

    function void enable();
      if (state == DISABLED)
        start_init1();
    endfunction

    function void start_init1();
      state = INIT1;
      init_timer = init_period;
      init1_sent = 0;
      code_kept = 0;
      final_due = 0;
    endfunction

    // a peer that stops answering, as a chip held in reset
    function void mute();
      abandon_frame();
      state = DISABLED;
    endfunction

    // a restart of this peer alone, as after its own reset
    function void restart();
      abandon_frame();
      start_init1();
      credits = 0;
      rx_phase = 0;
    endfunction

    function void set_counter(logic [39:0] value);
      counter = value;
      floor = value - 40'(generate_lag);
      bound_sent_valid = 0;
    endfunction

    function logic [39:0] bound_value();
      if (pending.size() > 0 && serial_before(pending[0].stamp, floor))
        return pending[0].stamp;
      return floor;
    endfunction

    function void push(logic [39:0] stamp, logic [3:0] domain, logic polarity, logic [31:0] bnd);
      rec_t rec;
      if (serial_before(stamp, floor))
        fail($sformatf("peer %0d asked to send %010h below its floor %010h", link, stamp, floor));
      rec.stamp = stamp;
      rec.domain = domain;
      rec.polarity = polarity;
      rec.bnd = bnd;
      pending.push_back(rec);
      if (log_pushes)
        pushed.push_back(rec);
      floor = stamp;
    endfunction

    function void raise_floor(logic [39:0] value);
      if (serial_before(floor, value))
        floor = value;
    endfunction

    // the design's side of this link is about to lose whatever arrives
    function void link_down();
      design_down = 1;
      restart_expected = 1;
    endfunction

    // a re-init is coming, and the design's first INIT1 will tell which frames it still took
    function void reinit_coming();
      restart_expected = 1;
      cut_expected = 1;
    endfunction

    // the design sends its first INIT1 in the cycle after it leaves RUN, and its deframer took the
    // last flit in RUN from the pins three cycles before that INIT1 was in its tx_data register.
    // frames whose tail came later were dropped with the re-init and are sent again.
    function void stopped_accepting(logic [23:0] low, longint pin_cycle);
      logic [39:0] now_counter;
      logic [23:0] delta;
      longint from;
      rec_t dropped[$];

      now_counter = capture.counter_at(pin_cycle - 1);
      delta = low - now_counter[23:0];
      from = pin_cycle + longint'(signed'(delta)) - 3;
      board.cut(link, from, dropped);
      for (int index = dropped.size() - 1; index >= 0; index--)
        lost.push_front(dropped[index]);
      foreach (tail_cycles[index]) begin
        cut_last_kept += tail_cycles[index] == from - 1;
        cut_first_dropped += tail_cycles[index] == from;
      end
      cuts++;
      cut_records += dropped.size();
      design_down = 1;
      cut_expected = 0;
    endfunction

    // a peer whose own link is disabled too drops its unsent records and the frame it abandoned, as the
    // design's framer does
    function void flush_records();
      pending.delete();
      lost.delete();
      if (tx_kind.size() > 0 && tx_kind[0] == KIND_ABORT) begin
        repeat (tx_count[0])
          void'(sent.pop_back());
        tx_flits.delete();
        tx_kind.delete();
        tx_count.delete();
        tx_bound.delete();
        tx_bad.delete();
      end
    endfunction

    function int credit_pulses_in_flight();
      int total;
      total = 0;
      foreach (in_credit[index])
        total += in_credit[index];
      return total;
    endfunction

    function void receive_init(bit second);
      if (cut_expected)
        fail($sformatf("link %0d: the first code after a re-init was no INIT1 from RUN", link));
      cut_expected = 0;
      restart_expected = 0;
      credits = 0;
      rx_phase = 0;
      rx_frame.delete();
      rx_pin_cycle.delete();
      bound_rx_valid = 0;
      rec_rx_valid = 0;
      if (state == INIT1) begin
        if (init1_sent)
          enter_init2();
        else
          code_kept = 1;
      end else if (state == INIT2) begin
        if (second && init2_sent)
          final_due = 1;
      end else if (state == RUN && !second) begin
        abandon_frame();
        enter_init2();
      end
    endfunction

    function void enter_init2();
      state = INIT2;
      init_timer = init_period;
      init2_sent = 0;
      final_due = 0;
    endfunction

    function void enter_run();
      state = RUN;
      run_entries++;
      bound_sent_valid = 0;
      grant_count = QUEUE_ENTRIES - occupancy;
      while (lost.size() > 0)
        pending.push_front(lost.pop_back());
    endfunction

    function void abandon_frame();
      int count;
      if (tx_flits.size() == 0)
        return;
      count = 0;
      foreach (tx_kind[index])
        if (tx_kind[index] == KIND_RECORD_TAIL)
          count = tx_count[index];
      tx_flits.delete();
      tx_kind.delete();
      tx_count.delete();
      tx_bound.delete();
      tx_bad.delete();
      if (count > 0)
        queue_flit(32'h0, KIND_ABORT, count, 40'h0, 0);
    endfunction

    // an edge word or bound tail can start with an init code, so away from a frame start a flit
    // counts as one only if it carries the design's counter of that very cycle, while an edge
    // word carries a stamp at least seven cycles old
    function bit init_plausible(logic [31:0] flit, longint pin_cycle);
      logic [23:0] distance;
      if (flit[27:24] != 0)
        return 0;
      if (state == RUN && !restart_expected && !restart_window)
        return 0;
      if (!capture.offset_known)
        return 1;
      distance = flit[23:0] - capture.counter_at(pin_cycle - 1) + 24'd3;
      return distance < 24'd7;
    endfunction

    // forget the design's init history, as after its reset
    // the design's receive side restarts only with its reset
    function void design_reset();
      positions_owed = 0;
      design_restarted();
    endfunction

    function void design_restarted();
      design_code = 0;
      final_seen = 0;
      init2_due = 0;
      code_arrival.delete();
    endfunction

    // INIT1 and INIT2 go out every 4th cycle, apart from one final INIT2. a code that reaches the
    // design in INIT1, also in the cycle a re-init enters it, is answered by INIT2 in the cycle after
    // the next INIT1.
    function void design_init_flit(bit second, longint pin_cycle);
      longint gap;
      if (init2_due != 0) begin
        if (!second || pin_cycle != init2_due)
          fail($sformatf("link %0d sent %s at %0d, INIT2 due at %0d after a code reached it in INIT1",
                         link, second ? "INIT2" : "INIT1", pin_cycle, init2_due));
        init2_due = 0;
      end
      gap = pin_cycle - design_code_cycle;
      if (cadence_check && design_code == 1 && !second && gap != 4)
        fail($sformatf("link %0d sent INIT1 flits %0d cycles apart", link, gap));
      if (cadence_check && design_code == 2 && second && gap != 4) begin
        if (gap > 4 || final_seen)
          fail($sformatf("link %0d sent INIT2 flits %0d cycles apart", link, gap));
        final_seen = 1;
      end
      // only a first code counts, because an earlier one may have moved the design to INIT2 already
      if (design_code == 1 && !second)
        foreach (code_arrival[index])
          if (code_arrival[index] + 5 == pin_cycle && (index == 0 || code_arrival[index - 1] + 8 < code_arrival[index]))
            init2_due = pin_cycle + 1;
      while (code_arrival.size() > 1 && code_arrival[1] + 16 < pin_cycle)
        void'(code_arrival.pop_front());
      if (second != (design_code == 2))
        final_seen = 0;
      design_code = second ? 2 : 1;
      design_code_cycle = pin_cycle;
      if (second)
        design_init2_count++;
      else
        design_init1_count++;
    endfunction

    function void receive_flit(logic [31:0] flit, longint pin_cycle);
      rec_t rec;
      logic [39:0] value;
      bit code;

      code = (flit[31:28] == 4'hC || flit[31:28] == 4'hD) && (rx_phase == 0 && state == RUN || init_plausible(flit, pin_cycle));
      if (code)
        design_init_flit(flit[31:28] == 4'hD, pin_cycle);
      else
        design_restarted();
      if (state == DISABLED)
        return;
      if (code) begin
        if (flit[27:24] != 0)
          fail($sformatf("link %0d init flit %08h has reserved bits set", link, flit));
        capture.init_flit(link, flit[23:0], pin_cycle - 1);
        if (cut_expected && state == RUN && flit[31:28] == 4'hC)
          stopped_accepting(flit[23:0], pin_cycle);
        receive_init(flit[31:28] == 4'hD);
        return;
      end
      // the rest of a frame or bound sent before the other side saw our init code
      if (state != RUN)
        return;

      case (rx_phase)
        0: begin
          rx_crc = crc_flit(16'hFFFF, flit);
          if (flit[31:28] == 4'hA) begin
            rx_count = flit[27:24];
            rx_hi = flit[12:0];
            if (log_frames)
              frame_counts.push_back(rx_count);
            if (rx_count == 0 || rx_count > 8 || flit[23:13] != 0)
              fail($sformatf("link %0d bad record header %08h", link, flit));
            if (rx_count > design_credits)
              fail($sformatf("link %0d frame of %0d records with %0d credits", link, rx_count, design_credits));
            design_credits -= rx_count;
            rx_index = 0;
            rx_phase = 1;
          end else if (flit[31:28] == 4'hB) begin
            rx_flit0 = flit;
            rx_phase = 3;
          end else begin
            fail($sformatf("link %0d unknown flit %08h at frame start", link, flit));
          end
        end
        1: begin
          rx_crc = crc_flit(rx_crc, flit);
          rx_edge = flit;
          rx_pin_cycle.push_back(pin_cycle);
          rx_phase = 2;
        end
        2: begin
          rx_crc = crc_flit(rx_crc, flit);
          rec.stamp = {rx_hi, rx_edge[26:0]};
          rec.domain = rx_edge[30:27];
          rec.polarity = rx_edge[31];
          rec.bnd = flit;
          rx_frame.push_back(rec);
          rx_index++;
          rx_phase = (rx_index == rx_count) ? 4 : 1;
        end
        3: begin
          rx_crc = crc_half(rx_crc, flit[31:16]);
          value = {rx_flit0[27:0], flit[31:20]};
          if (flit[19:16] != 0 || flit[15:0] != rx_crc)
            fail($sformatf("link %0d bound frame %08h %08h crc %04h", link, rx_flit0, flit, rx_crc));
          else
            take_bound(value);
          rx_phase = 0;
        end
        4: begin
          rx_crc = crc_half(rx_crc, flit[31:16]);
          if (flit[31:16] != 0 || flit[15:0] != rx_crc)
            fail($sformatf("link %0d record tail %08h crc %04h", link, flit, rx_crc));
          else
            take_frame();
          rx_frame.delete();
          rx_pin_cycle.delete();
          rx_phase = 0;
        end
        default: rx_phase = 0;
      endcase
    endfunction

    function void take_bound(logic [39:0] value);
      bounds_rx++;
      if (counter_moving) begin
        bound_rx_valid = 0;
        rec_rx_valid = 0;
      end
      if (bound_rx_valid && serial_before(value, last_bound_rx))
        fail($sformatf("link %0d bound went back from %010h to %010h", link, last_bound_rx, value));
      if (rec_rx_valid && serial_before(value, last_rec_rx.stamp))
        fail($sformatf("link %0d bound %010h below record already sent %010h", link, value, last_rec_rx.stamp));
      last_bound_rx = value;
      bound_rx_valid = 1;
    endfunction

    function void take_frame();
      rec_t rec;
      longint pin_cycle;
      while (rx_frame.size() > 0) begin
        rec = rx_frame.pop_front();
        pin_cycle = rx_pin_cycle.pop_front();
        records_rx++;
        occupancy++;
        if (counter_moving) begin
          bound_rx_valid = 0;
          rec_rx_valid = 0;
        end
        if (occupancy > QUEUE_ENTRIES)
          fail($sformatf("link %0d overran the peer queue", link));
        if (bound_rx_valid && serial_before(rec.stamp, last_bound_rx))
          fail($sformatf("link %0d record %s older than bound %010h", link, rec_text(rec), last_bound_rx));
        if (rec_rx_valid && !(serial_before(last_rec_rx.stamp, rec.stamp) ||
                              (last_rec_rx.stamp == rec.stamp && last_rec_rx.domain < rec.domain)))
          fail($sformatf("link %0d record %s out of order after %s", link, rec_text(rec), rec_text(last_rec_rx)));
        last_rec_rx = rec;
        rec_rx_valid = 1;
        capture.check(link, rec, pin_cycle);
      end
    endfunction

    function void generate_records();
      rec_t rec;
      logic [39:0] stamp;
      if (!auto_generate) begin
        if (floor_follows && pending.size() == 0)
          raise_floor(counter - 40'(generate_lag));
        return;
      end
      if (pending.size() >= generate_limit)
        return;
      if ($urandom_range(99) >= generate_percent) begin
        if (floor_follows && pending.size() == 0)
          raise_floor(counter - 40'(generate_lag));
        return;
      end
      stamp = counter - 40'(generate_lag);
      if (serial_before(stamp, floor))
        stamp = floor;
      domain_next = (domain_next + 1 + $urandom_range(2)) % 16;
      push(stamp, 4'(domain_next), 1'($urandom_range(1)), $urandom());
    endfunction

    function void start_frame();
      logic [39:0] bound;
      logic [15:0] crc;
      logic [31:0] flit;
      int count;
      bit bad;
      rec_t rec;

      if (pending.size() > 0 && credits > 0 && !hold_tx) begin
        count = 1;
        while (count < 8 && count < pending.size() && count < credits &&
               pending[count].stamp[39:27] == pending[0].stamp[39:27])
          count++;
        bad = corrupt == 1 || corrupt == 2;
        flit = {4'hA, 4'(count), 11'b0, pending[0].stamp[39:27]};
        crc = crc_flit(16'hFFFF, flit);
        if (corrupt == 2)
          flit[24] = ~flit[24];
        queue_flit(flit, KIND_OTHER, 0, 40'h0, corrupt == 2);
        credits -= count;
        frames_tx++;
        for (int index = 0; index < count; index++) begin
          rec = pending.pop_front();
          sent.push_back(rec);
          records_tx++;
          flit = {rec.polarity, rec.domain, rec.stamp[26:0]};
          crc = crc_flit(crc, flit);
          if (corrupt == 1 && index == count - 1)
            flit[5] = ~flit[5];
          queue_flit(flit, KIND_OTHER, 0, 40'h0, 0);
          crc = crc_flit(crc, rec.bnd);
          queue_flit(rec.bnd, KIND_OTHER, 0, 40'h0, 0);
        end
        if (bad)
          corrupt = 0;
        crc = crc_half(crc, 16'h0000);
        queue_flit({16'h0000, crc}, KIND_RECORD_TAIL, count, 40'h0, bad);
        return;
      end

      bound = bound_value();
      if (hold_bounds || (bound_sent_valid && bound == last_bound_sent))
        return;
      flit = {4'hB, bound[39:12]};
      crc = crc_flit(16'hFFFF, flit);
      bad = corrupt == 3;
      if (bad) begin
        flit[16] = ~flit[16];
        corrupt = 0;
      end
      queue_flit(flit, KIND_OTHER, 0, 40'h0, 0);
      crc = crc_half(crc, {bound[11:0], 4'h0});
      queue_flit({bound[11:0], 4'h0, crc}, KIND_BOUND_TAIL, 0, bound, bad);
      last_bound_sent = bound;
      bound_sent_valid = 1;
      bounds_tx++;
    endfunction

    function void queue_flit(logic [31:0] flit, int kind, int count, logic [39:0] bound, bit bad);
      tx_flits.push_back(flit);
      tx_kind.push_back(kind);
      tx_count.push_back(count);
      tx_bound.push_back(bound);
      tx_bad.push_back(bad);
    endfunction

    // the design takes what this returns into its input register at the next edge
    function void deliver(logic [31:0] flit, bit valid, int kind, int count, logic [39:0] bound, bit bad, longint cycle);
      rec_t rec;
      bit in_frame;

      // the design takes flits by position until a frame it has started ends, even when this side cut it
      in_frame = positions_owed > 0;
      if (valid) begin
        if (in_frame)
          positions_owed--;
        else if (flit[31:28] == 4'hA && flit[27:24] != 0 && flit[27:24] <= 8 && flit[23:13] == 0)
          positions_owed = 2 * flit[27:24] + 1;
        else if (flit[31:28] == 4'hB)
          positions_owed = 1;
      end

      if (kind == KIND_RECORD_TAIL || kind == KIND_BOUND_TAIL) begin
        tail_cycles.push_back(cycle);
        while (tail_cycles.size() > 0 && tail_cycles[0] + 64 < cycle)
          void'(tail_cycles.pop_front());
      end

      // a bad count can be seen at the header already
      if (kind == KIND_OTHER && bad) begin
        design_down = 1;
        restart_expected = 1;
        return;
      end
      // a flit with reserved bits set is no code, so the design keeps its state
      if (kind == KIND_INIT) begin
        if (!bad && !in_frame) begin
          board.invalidate(link);
          design_down = 0;
          code_arrival.push_back(cycle);
        end
        return;
      end
      if (kind == KIND_ABORT || (kind == KIND_RECORD_TAIL && (design_down || bad))) begin
        if (bad) begin
          design_down = 1;
          restart_expected = 1;
        end
        for (int index = 0; index < count; index++)
          lost.push_back(sent.pop_front());
        return;
      end
      if (kind == KIND_RECORD_TAIL) begin
        for (int index = 0; index < count; index++) begin
          rec = sent.pop_front();
          board.commit(link, rec, cycle);
        end
        return;
      end
      if (kind == KIND_BOUND_TAIL) begin
        if (bad) begin
          design_down = 1;
          restart_expected = 1;
        end else if (!design_down)
          board.bound(link, bound);
      end
    endfunction

    function void step(longint cycle, logic [31:0] pin_tx_data, bit pin_tx_valid, bit pin_rx_credit,
                       output logic [31:0] pin_rx_data, output bit pin_rx_valid, output bit pin_tx_credit);
      logic [31:0] flit;
      bit valid;
      bit credit;
      int kind;
      bit bad;
      longint pin_cycle;

      counter++;

      // wire from the design
      in_data.push_back(pin_tx_data);
      in_valid.push_back(pin_tx_valid);
      in_credit.push_back(pin_rx_credit);
      in_cycle.push_back(cycle);
      if (in_data.size() >= delay) begin
        flit = in_data.pop_front();
        valid = in_valid.pop_front();
        credit = in_credit.pop_front();
        pin_cycle = in_cycle.pop_front();
        if (credit && state != DISABLED) begin
          credits++;
        end
        if (valid)
          receive_flit(flit, pin_cycle);
      end

      // drain and return credits
      if (occupancy > 0 && $urandom_range(99) < drain_percent) begin
        occupancy--;
        grant_count++;
      end
      credit = 0;
      if (state == RUN && grant_count > 0 && !withhold) begin
        grant_count--;
        credit = 1;
        design_credits++;
      end

      // own stream and framer
      generate_records();
      kind = KIND_IDLE;
      bad = 0;
      valid = 0;
      flit = 32'h0;
      init_timer++;
      if (state == INIT1 || state == INIT2) begin
        if (tx_flits.size() > 0 && tx_kind[0] == KIND_ABORT) begin
          kind = KIND_ABORT;
        end else if (init_timer >= init_period || final_due) begin
          init_timer = 0;
          flit = {(state == INIT1) ? 4'hC : 4'hD, code_reserved, counter[23:0]};
          valid = 1;
          kind = KIND_INIT;
          bad = code_reserved != 0;
          design_credits = 0;
          if (state == INIT1) begin
            init1_sent = 1;
            if (code_kept)
              enter_init2();
          end else if (final_due) begin
            enter_run();
          end else begin
            init2_sent = 1;
          end
        end
      end else if (state == RUN) begin
        if (tx_flits.size() == 0)
          start_frame();
        if (tx_flits.size() > 0)
          kind = KIND_OTHER;
      end

      if (kind == KIND_INIT || kind == KIND_IDLE) begin
        out_data.push_back(flit);
        out_valid.push_back(valid);
        out_kind.push_back(kind);
        out_count.push_back(0);
        out_bound.push_back(40'h0);
        out_bad.push_back(kind == KIND_INIT && bad);
      end else begin
        kind = tx_kind.pop_front();
        out_data.push_back(tx_flits.pop_front());
        out_valid.push_back(kind != KIND_ABORT);
        out_kind.push_back(kind);
        out_count.push_back(tx_count.pop_front());
        out_bound.push_back(tx_bound.pop_front());
        out_bad.push_back(tx_bad.pop_front());
      end
      out_credit.push_back(credit);

      // wire toward the design
      pin_rx_data = 32'h0;
      pin_rx_valid = 0;
      pin_tx_credit = 0;
      if (out_data.size() >= delay) begin
        pin_rx_data = out_data.pop_front();
        pin_rx_valid = out_valid.pop_front();
        pin_tx_credit = out_credit.pop_front();
        kind = out_kind.pop_front();
        bad = out_bad.pop_front();
        deliver(pin_rx_data, pin_rx_valid, kind, out_count.pop_front(), out_bound.pop_front(), bad, cycle);
      end
    endfunction

  endclass

endpackage
