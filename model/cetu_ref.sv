package cetu_ref;

  localparam int QUEUE_ENTRIES = 256;
  localparam int LATENCY_BOUND = 8;
  // the first credit pulse of a grant held back by records of an earlier stay is at the rx_credit pins one
  // cycle before the last of them is at the fpga_rep pins
  localparam int GRANT_FROM_RELEASE = -1;

  // ID: part, major version, base revision 3 from release 1.5, metal revision, CAPTURE_DEPTH
  localparam logic [15:0] ID_PART = 16'hCE70;
  localparam logic [7:0] ID_MAJOR = 8'h01;
  localparam logic [1:0] ID_REVISION = 2'h3;
  localparam logic [1:0] ID_METAL = cetu_pkg::METAL_REVISION;

  // link state as LINK_STATUS.rx_lost judges a flit by it, and the value of a read that the writes around
  // it leave open
  localparam int STATE_TAKES = 0;
  localparam int STATE_DISABLED = 1;
  localparam int STATE_UNKNOWN = 2;
  localparam int LOST_OPEN = 2;
  localparam longint NEVER = -(64'sd1 <<< 60);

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
    logic droppable;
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

  function automatic logic [31:0] id_value(int depth);
    return {ID_PART, ID_MAJOR, ID_REVISION, ID_METAL, 4'(depth)};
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
    int frame_released[4];

    // links whose membership changes at known decision cycles (member_from). until the performing edge of a
    // clear is known the link stays a member, and a release that only its rule forbids is kept as a doubt.
    bit exact[4];
    longint member_from[4][$];
    bit member_value[4][$];
    bit leave_open[4];
    longint leave_doubts[4][$];
    longint own_releases[4][$];
    longint discard_end[4];
    longint valid_since[4];
    bit replay_open;
    bit replay_before;
    longint replay_change;
    longint replay_doubts[$];

    // LINK_STATUS.rx_lost: the link state by edge, the valid flits at the design's rx pins by cycle, and the
    // W1C writes of the bit, each performed at an edge from clear_first to clear_last
    longint state_from[4][$];
    int state_value[4][$];
    longint state_origin[4][$];
    longint state_open[4];
    longint lost_flits[4][$];
    longint old_sure[4];
    longint old_maybe[4];
    longint clear_first[4][$];
    longint clear_last[4][$];

    // OVERFLOW.unsent: the sets of each domain's bit, each at one edge from its first to its last, sets that may
    // not happen at all, and the W1C writes of the bit
    longint unsent_first[16][$];
    longint unsent_last[16][$];
    longint unsent_maybe_first[16][$];
    longint unsent_maybe_last[16][$];
    longint unsent_clear_first[16][$];
    longint unsent_clear_last[16][$];

    function new();
      last_stamp = 40'h0;
      for (int link = 0; link < 4; link++) begin
        promise[link] = 40'h0;
        released_commit[link] = -1;
        valid_since[link] = -1;
        discard_end[link] = -1;
        state_from[link].push_back(NEVER);
        state_value[link].push_back(STATE_DISABLED);
        state_origin[link].push_back(NEVER);
        state_open[link] = -1;
        old_sure[link] = NEVER;
        old_maybe[link] = NEVER;
        frame_lost[link] = 0;
        emptied_at[link] = -1;
        emptied_sure[link] = 0;
        for (int index = 0; index < 64; index++)
          held_ring[link][index] = 0;
      end
    endfunction

    // the state loaded at edge `from` and after, as a write performed at edge `origin` makes it. it replaces
    // what earlier writes made of the edges from there on, and goes before what later writes, learned first,
    // made of the later edges.
    function void lost_state(int link, longint from, int value, longint origin);
      int place;
      for (int index = state_from[link].size() - 1; index >= 1; index--)
        if (state_from[link][index] >= from && state_origin[link][index] <= origin) begin
          state_from[link].delete(index);
          state_value[link].delete(index);
          state_origin[link].delete(index);
        end
      place = state_from[link].size();
      while (place > 1 && (state_from[link][place - 1] > from ||
                           state_from[link][place - 1] == from && state_origin[link][place - 1] > origin))
        place--;
      state_from[link].insert(place, from);
      state_value[link].insert(place, value);
      state_origin[link].insert(place, origin);
      while (state_from[link].size() > 2 && state_from[link][1] + 4000 < now) begin
        void'(state_from[link].pop_front());
        void'(state_value[link].pop_front());
        void'(state_origin[link].pop_front());
      end
    endfunction

    function int state_at(int link, longint loaded);
      if (state_open[link] >= 0 && loaded >= state_open[link])
        return STATE_UNKNOWN;
      for (int index = state_from[link].size() - 1; index >= 0; index--)
        if (state_from[link][index] <= loaded)
          return state_value[link][index];
      return STATE_DISABLED;
    endfunction

    // a flit at the pins in cycle T is in the input register in cycle T + 1 and sets the bit at edge T + 2.
    // a flit 2000 cycles old, older than any state learned late, is kept only as the last set it can have made.
    function void lost_flit(int link, longint pin_cycle);
      longint old_cycle;
      lost_flits[link].push_back(pin_cycle);
      while (lost_flits[link][0] + 2000 < pin_cycle) begin
        old_cycle = lost_flits[link].pop_front();
        case (state_at(link, old_cycle + 1))
          STATE_DISABLED: begin
            old_sure[link] = old_cycle + 2;
            old_maybe[link] = old_cycle + 2;
          end
          STATE_UNKNOWN: old_maybe[link] = old_cycle + 2;
          default: ;
        endcase
      end
    endfunction

    // a write of 1 to bit 6, and the clears that it follows for sure are dropped
    function void lost_clear(int link, longint first, longint last);
      for (int index = clear_first[link].size() - 1; index >= 0; index--)
        if (clear_last[link][index] <= first) begin
          clear_first[link].delete(index);
          clear_last[link].delete(index);
        end
      clear_first[link].push_back(first);
      clear_last[link].push_back(last);
    endfunction

    // what a read performed at an edge from first to last returns: the bit as set and cleared at the edges
    // before, 1 when some flit set it for sure after the latest clear it may follow, 0 when no flit can have
    // set it after the earliest clear it surely follows, and LOST_OPEN otherwise
    function int lost_expected(int link, longint first, longint last);
      longint latest;
      longint earliest;
      longint candidate;
      longint set_edge;
      int state;
      bit sure;
      bit maybe;
      bit all_sure;
      bit any_maybe;
      all_sure = 1;
      any_maybe = 0;
      for (longint read = first; read <= last; read++) begin
        latest = NEVER;
        earliest = NEVER;
        foreach (clear_first[link][index]) begin
          candidate = clear_last[link][index] < read - 1 ? clear_last[link][index] : read - 1;
          if (clear_first[link][index] <= read - 1 && latest < candidate)
            latest = candidate;
          if (clear_last[link][index] <= read - 1 && earliest < clear_first[link][index])
            earliest = clear_first[link][index];
        end
        sure = old_sure[link] != NEVER && old_sure[link] >= latest && old_sure[link] <= read - 1;
        maybe = old_maybe[link] != NEVER && old_maybe[link] >= earliest && old_maybe[link] <= read - 1;
        foreach (lost_flits[link][index]) begin
          set_edge = lost_flits[link][index] + 2;
          if (set_edge > read - 1)
            break;
          state = state_at(link, set_edge - 1);
          if (state == STATE_DISABLED && set_edge >= latest)
            sure = 1;
          if (state != STATE_TAKES && set_edge >= earliest)
            maybe = 1;
        end
        all_sure &= sure;
        any_maybe |= maybe;
      end
      return all_sure ? 1 : any_maybe ? LOST_OPEN : 0;
    endfunction

    // rst_n clears the bit while it is low, and after its rise in cycle R the first flit that counts is the
    // one at the pins in cycle R + 2, which sets the bit at edge R + 4
    function void reset_released(longint cycle);
      for (int link = 0; link < 4; link++) begin
        clear_first[link].delete();
        clear_last[link].delete();
        lost_clear(link, cycle + 4, cycle + 4);
      end
    endfunction

    // a record of the domain issued with an empty mask at an edge from first to last sets the bit one edge later
    function void unsent_issued(int domain, longint first, longint last);
      unsent_first[domain].push_back(first + 1);
      unsent_last[domain].push_back(last + 1);
    endfunction

    function void unsent_maybe(int domain, longint first, longint last);
      unsent_maybe_first[domain].push_back(first + 1);
      unsent_maybe_last[domain].push_back(last + 1);
    endfunction

    function void unsent_clear(int domain, longint first, longint last);
      unsent_clear_first[domain].push_back(first);
      unsent_clear_last[domain].push_back(last);
    endfunction

    // a read performed at edge P returns the bit after edge P - 1. a clear at edge C removes the sets before C
    // only, so a set at C itself stays.
    function int unsent_expected(int domain, longint first, longint last);
      longint latest;
      longint earliest;
      longint candidate;
      bit sure;
      bit maybe;
      bit all_sure;
      bit any_maybe;
      all_sure = 1;
      any_maybe = 0;
      for (longint read = first; read <= last; read++) begin
        latest = NEVER;
        earliest = NEVER;
        foreach (unsent_clear_first[domain][index]) begin
          candidate = unsent_clear_last[domain][index] < read - 1 ? unsent_clear_last[domain][index] : read - 1;
          if (unsent_clear_first[domain][index] <= read - 1 && latest < candidate)
            latest = candidate;
          if (unsent_clear_last[domain][index] <= read - 1 && earliest < unsent_clear_first[domain][index])
            earliest = unsent_clear_first[domain][index];
        end
        sure = 0;
        maybe = 0;
        foreach (unsent_first[domain][index]) begin
          if (unsent_first[domain][index] >= latest && unsent_last[domain][index] <= read - 1)
            sure = 1;
          if (unsent_first[domain][index] <= read - 1 && unsent_last[domain][index] >= earliest)
            maybe = 1;
        end
        foreach (unsent_maybe_first[domain][index])
          if (unsent_maybe_first[domain][index] <= read - 1 && unsent_maybe_last[domain][index] >= earliest)
            maybe = 1;
        all_sure &= sure;
        any_maybe |= maybe;
      end
      return all_sure ? 1 : any_maybe ? LOST_OPEN : 0;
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
      if (exact[link] ? !in_rule[link] && !leave_open[link] : !requested[link] && !settling[link]) begin
        discard_record(link, rec, cycle);
        return;
      end
      if (promise_valid[link] && serial_before(rec.stamp, promise[link]))
        fail($sformatf("peer %0d committed %s below its own promise %010h", link, rec_text(rec), promise[link]));
      committed[link].push_back(rec);
      commit_cycle[link].push_back(cycle);
      if (!requested[link] && !exact[link])
        return;
      if (!promise_valid[link])
        valid_since[link] = cycle;
      promise[link] = rec.stamp;
      promise_valid[link] = 1;
      note_promise(link, cycle);
    endfunction

    function void bound(int link, logic [39:0] value);
      if (exact[link] ? !in_rule[link] && !leave_open[link] : !requested[link])
        return;
      if (promise_valid[link] && serial_before(value, promise[link]))
        fail($sformatf("peer %0d bound %010h below %010h", link, value, promise[link]));
      if (!promise_valid[link])
        valid_since[link] = now;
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
        emptied(link, 0);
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
      if (committed[link].size() > 0) begin
        while (committed[link].size() > 0)
          discard_record(link, committed[link].pop_front(), commit_cycle[link].pop_front());
        emptied(link, 0);
      end
    endfunction

    // records of frames whose tail was in the last cycle taken, and in the first cycle dropped
    int kept_at_cut[4];
    int lost_at_cut[4];

    // the design took no frame whose tail reached its pins from cycle `from` on, after link_en was cleared
    function void cut_disabled(int link, longint from);
      if (released_commit[link] >= from)
        fail($sformatf("link %0d released a record whose tail reached it at %0d, after link_en was cleared at %0d",
                       link, released_commit[link], from));
      kept_at_cut[link] = 0;
      lost_at_cut[link] = 0;
      for (int index = 0; index < commit_cycle[link].size(); index++)
        kept_at_cut[link] += commit_cycle[link][index] == from - 1;
      for (int index = 0; index < discard_cycle[link].size(); index++)
        kept_at_cut[link] += discard_cycle[link][index] == from - 1;
      while (commit_cycle[link].size() > 0 && commit_cycle[link][$] >= from) begin
        lost_at_cut[link] += commit_cycle[link][$] == from;
        void'(committed[link].pop_back());
        void'(commit_cycle[link].pop_back());
        committed_total[link]--;
        emptied(link, 0);
      end
      while (discard_cycle[link].size() > 0 && discard_cycle[link][$] >= from) begin
        lost_at_cut[link] += discard_cycle[link][$] == from;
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

    // a record frame that the design cut before its tail lost its records, in the buffer or abandoned
    bit frame_lost[4];

    function void frame_cut(int link);
      frame_lost[link] = 1;
    endfunction

    // LINK_STATUS.dropped is due when a record was discarded since software last cleared it
    function bit dropped_expected(int link);
      return dropped_since[link] > 0 || frame_lost[link];
    endfunction

    function void dropped_cleared(int link);
      dropped_since[link] = 0;
      frame_lost[link] = 0;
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
        lost_state(link, now, STATE_UNKNOWN, now);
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

    // the design's queue of each link at the end of each of the last 64 cycles, and the cycle of the release at
    // the pins that emptied it, for the grant at RUN entry. a queue emptied by a discard, a cut or rst_n leaves
    // that cycle unsure.
    int held_ring[4][64];
    longint emptied_at[4];
    bit emptied_sure[4];

    function int held_at(int link, longint cycle);
      if (cycle >= now || cycle + 60 < now)
        return -1;
      return held_ring[link][cycle % 64];
    endfunction

    function void emptied(int link, bit sure);
      if (committed[link].size() != 0)
        return;
      emptied_at[link] = now;
      emptied_sure[link] = sure;
    endfunction

    function void tick(longint cycle);
      for (int link = 0; link < 4; link++)
        held_ring[link][(cycle - 1) % 64] = held(link);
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
        emptied(link, 0);
        promise_valid[link] = 0;
        note_promise(link, now);
        in_rule[link] = 0;
        requested[link] = 0;
        settling[link] = 0;
        discarded[link].delete();
        discard_cycle[link].delete();
        dropped_since[link] = 0;
        frame_lost[link] = 0;
        // rx_lost is held at 0 until reset_released gives the release, and the links are DISABLED
        lost_flits[link].delete();
        old_sure[link] = NEVER;
        old_maybe[link] = NEVER;
        clear_first[link].delete();
        clear_last[link].delete();
        lost_clear(link, now, -NEVER);
        state_open[link] = -1;
        lost_state(link, now, STATE_DISABLED, now);
      end
      for (int domain = 0; domain < 16; domain++) begin
        unsent_first[domain].delete();
        unsent_last[domain].delete();
        unsent_maybe_first[domain].delete();
        unsent_maybe_last[domain].delete();
        unsent_clear_first[domain].delete();
        unsent_clear_last[domain].delete();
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

    // a release at the pins in cycle `now` was decided five cycles before
    function void release_record(int link, rec_t rec, logic [39:0] counter, bit counter_known);
      longint decision;
      string why;
      released_total++;
      released_link[link]++;
      decision = now - 5;

      if (replay_open)
        replay_doubts.push_back(decision);
      else if (!replay_at(decision) && !replay_settling)
        fail($sformatf("release on link %0d of %s with replay_en 0", link, rec_text(rec)));
      if (leave_open[link])
        own_releases[link].push_back(decision);
      else if (!member_at(link, decision) && !settling[link])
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
        if (other == link || !member_at(other, decision) || settling[other])
          continue;
        why = held_by(other, link, rec, counter, counter_known);
        if (why == "")
          continue;
        if (leave_open[other])
          leave_doubts[other].push_back(decision);
        else
          fail(why);
      end

      frame_released[link] = (commit_cycle[link][0] == released_commit[link]) ? frame_released[link] + 1 : 1;
      released_commit[link] = commit_cycle[link][0];
      committed[link].pop_front();
      commit_cycle[link].pop_front();
      emptied(link, 1);
      last_stamp = rec.stamp;
      last_link = link;
      last_valid = 1;
    endfunction

    // why link `other` forbids releasing rec from link, or nothing
    function string held_by(int other, int link, rec_t rec, logic [39:0] counter, bit counter_known);
      logic [39:0] age;
      if (committed[other].size() > 0) begin
        if (order_before(committed[other][0].stamp, other, rec.stamp, link))
          return $sformatf("(%010h, %0d) released while link %0d holds older %010h", rec.stamp, link, other, committed[other][0].stamp);
        return "";
      end
      if (!promise_valid[other])
        return $sformatf("(%010h, %0d) released while link %0d has no horizon", rec.stamp, link, other);
      if (order_before(promise[other], other, rec.stamp, link) || (promise[other] == rec.stamp && other < link))
        return $sformatf("(%010h, %0d) released past link %0d horizon %010h", rec.stamp, link, other, promise[other]);
      age = counter - promise[other];
      if (counter_known && age[39:38] == 2'b01 && age[37:5] != 0)
        return $sformatf("(%010h, %0d) released past stale horizon %010h of link %0d", rec.stamp, link, promise[other], other);
      return "";
    endfunction

    function bit member_at(int link, longint decision);
      for (int item = member_from[link].size() - 1; item >= 0; item--)
        if (member_from[link][item] <= decision)
          return member_value[link][item];
      return in_rule[link];
    endfunction

    // a change learned late goes before the later ones already known
    function void member_change(int link, longint from, bit value);
      longint later_from[$];
      bit later_value[$];
      while (member_from[link].size() > 2 && member_from[link][1] + 2000 < now) begin
        void'(member_from[link].pop_front());
        void'(member_value[link].pop_front());
      end
      while (member_from[link].size() > 0 && member_from[link][member_from[link].size() - 1] > from) begin
        later_from.push_front(member_from[link].pop_back());
        later_value.push_front(member_value[link].pop_back());
      end
      member_from[link].push_back(from);
      member_value[link].push_back(value);
      while (later_from.size() > 0) begin
        member_from[link].push_back(later_from.pop_front());
        member_value[link].push_back(later_value.pop_front());
      end
      in_rule[link] = member_value[link][member_value[link].size() - 1];
      rule_changed = now;
    endfunction

    function bit replay_at(longint decision);
      if (decision < replay_change)
        return replay_before;
      return replay;
    endfunction

    // link_en of the link is cleared by a write in flight
    function void leave_opens(int link);
      if (!exact[link])
        member_change(link, 0, in_rule[link]);
      exact[link] = 1;
      leave_open[link] = 1;
      leave_doubts[link].delete();
      own_releases[link].delete();
      state_open[link] = now;
    endfunction

    // that write was performed at edge `performed`: the link is out of the rule from decision performed + 1,
    // frames whose tail reached the pins from then on were never committed, and the rest is discarded from
    // the head. discards gives the edge at which each record leaves, last_discard the last of them or -1.
    function void leave_at(int link, longint performed, output longint last_discard, output int left, output longint discards[$]);
      longint tail;
      int index;
      member_change(link, performed + 1, 0);
      leave_open[link] = 0;
      state_open[link] = -1;
      lost_state(link, performed + 1, STATE_DISABLED, performed);
      for (int item = 0; item < leave_doubts[link].size(); item++)
        if (member_at(link, leave_doubts[link][item]))
          fail($sformatf("release decided in cycle %0d breaks the rule of link %0d, whose link_en was cleared at edge %0d",
                         leave_doubts[link][item], link, performed));
      for (int item = 0; item < own_releases[link].size(); item++)
        if (own_releases[link][item] > performed)
          fail($sformatf("link %0d released a record decided in cycle %0d, after link_en was cleared at edge %0d",
                         link, own_releases[link][item], performed));
      cut_disabled(link, performed);

      // one record a cycle from edge performed + 2, and record j of a frame with its tail at the pins in cycle
      // T from edge T + 9 + j
      last_discard = -1;
      discards.delete();
      left = committed[link].size();
      for (int item = 0; item < commit_cycle[link].size(); item++) begin
        tail = commit_cycle[link][item];
        if (item > 0 && commit_cycle[link][item - 1] == tail)
          index++;
        else
          index = (tail == released_commit[link]) ? frame_released[link] : 0;
        last_discard = (last_discard < 0) ? performed + 2 : last_discard + 1;
        if (last_discard < tail + 9 + index)
          last_discard = tail + 9 + index;
        discards.push_back(last_discard);
      end
      discard_queue(link);
      if (!in_rule[link])
        invalidate(link);
    endfunction

    // the link enters INIT1 at edge `entered` and is a member for decisions from then on. `performed` is the
    // edge of the write that set link_en, at entered - 1 or before.
    function void join_at(int link, longint entered, longint performed = -1);
      if (!exact[link])
        member_change(link, 0, in_rule[link]);
      exact[link] = 1;
      member_change(link, entered, 1);
      lost_state(link, entered, STATE_TAKES, performed < 0 ? entered - 1 : performed);
      requested[link] = 1;
      settling[link] = 0;
      valid_since[link] = -1;
      invalidate(link);
    endfunction

    // a CTRL write performed at a known edge: links that leave are judged once the write is done, links that
    // join are members from the edge after, or after the discard of their queue. without a known edge (-1)
    // the rule changes 8 cycles after the transfer, and neither rule is checked in between.
    function void ctrl_opens(logic [31:0] old_value, logic [31:0] value, longint performed);
      if (performed < 0) begin
        rule_write(value[7:4], value[1]);
        return;
      end
      for (int link = 0; link < 4; link++) begin
        if (old_value[4 + link] && !value[4 + link])
          leave_opens(link);
        if (!old_value[4 + link] && value[4 + link])
          join_at(link, performed < discard_end[link] ? discard_end[link] + 1 : performed + 1, performed);
      end
      if (old_value[1] != value[1])
        replay_opens(value[1]);
    endfunction

    // -2 for a write that missed the pclk edge its performing edge was planned from
    function void ctrl_closes(logic [31:0] old_value, logic [31:0] value, longint performed, longint cycle);
      longint discards[$];
      int left;
      if (performed == -1) begin
        rule_settles(cycle + 8);
        for (int link = 0; link < 4; link++)
          if (old_value[4 + link] != value[4 + link])
            lost_state(link, cycle + 1, value[4 + link] ? STATE_TAKES : STATE_DISABLED, cycle);
        return;
      end
      if (performed < 0)
        fail("CTRL write missed its pclk edge");
      for (int link = 0; link < 4; link++)
        if (old_value[4 + link] && !value[4 + link])
          leave_at(link, performed, discard_end[link], left, discards);
      if (old_value[1] != value[1])
        replay_at_edge(performed);
    endfunction

    // replay_en changes in a write in flight
    function void replay_opens(bit value);
      replay_open = 1;
      replay_requested = value;
      replay_doubts.delete();
    endfunction

    // a decision in the cycle of the performing edge may take either value
    function void replay_at_edge(longint performed);
      foreach (replay_doubts[item])
        if (replay_doubts[item] > performed && !replay_requested || replay_doubts[item] < performed && !replay)
          fail($sformatf("release decided in cycle %0d with replay_en 0, written at edge %0d", replay_doubts[item], performed));
      replay_before = replay;
      replay_change = performed + 1;
      replay = replay_requested;
      replay_open = 0;
      rule_changed = now;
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
      if (!replay || replay_settling || replay_open || settle_due || cycle - rule_changed < age)
        return 0;
      for (int link = 0; link < 4; link++)
        if (leave_open[link])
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

  // performing edges of APB accesses, from the pclk edge of their setup: an access performs `lag` base edges
  // after the first base edge that follows its setup by `edges` pclk periods, edge n of clk_base being at
  // (n - 0.5) periods. writes take `write_lag` instead once a probe has timed one.
  class cetu_ref_bridge;

    longint first_ps;
    longint pclk_ps;
    longint period;
    int edges;
    int lag;
    int write_lag;
    bit writes_known;
    bit timed;

    function new(longint first, longint step);
      first_ps = first;
      pclk_ps = step;
      period = 7140;
      edges = 2;
    endfunction

    function longint edge_after(longint moment);
      return (2 * moment + period) / (2 * period) + 1;
    endfunction

    function longint performing(longint setup, bit write);
      return edge_after(first_ps + pclk_ps * (setup + edges)) + (write ? write_lag : lag);
    endfunction

    // the one pclk delay that gives every read the same lag
    function bit fit(longint setups[$], longint performed[$]);
      bit steady;
      for (int count = 1; count <= 5; count++) begin
        edges = count;
        lag = 0;
        steady = 1;
        foreach (performed[index])
          if (performed[index] - performing(setups[index], 0) != performed[0] - performing(setups[0], 0))
            steady = 0;
        lag = int'(performed[0] - performing(setups[0], 0));
        write_lag = lag;
        timed = steady;
        if (steady)
          return 1;
      end
      return 0;
    endfunction

    // accesses start on pclk edges, so two performing edges k pclk periods apart lie k * 2.8 cycles apart,
    // rounded down or up, and some distances are never reached
    function bit reachable(longint distance);
      for (longint count = 1; count * pclk_ps <= (distance + 1) * period; count++)
        if (count * pclk_ps / period == distance || (count * pclk_ps / period + 1 == distance && count * pclk_ps % period != 0))
          return 1;
      return 0;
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
    int shared_drops[16];
    int max_latency;
    int measured;
    int received;

    // edge0 of every edge a link sent, while a probe watches
    bit keep_log;
    longint kept[4][$];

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
        if (item.domain == rec.domain && item.polarity == rec.polarity && item.bnd == rec.bnd && stamp == rec.stamp) begin
          if (keep_log)
            kept[link].push_back(item.edge0);
          break;
        end
        // an edge captured while a link of its mask waited for its grant can be dropped at a full queue
        if (!lenient[link] && item.droppable &&
            (serial_before(stamp, rec.stamp) || (stamp == rec.stamp && item.domain < rec.domain))) begin
          shared_drops[item.domain]++;
          continue;
        end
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
    // the pop stays out of the index, since a simulator may evaluate the index of an increment twice
    function void drop_outstanding(int link);
      edge_t item;
      while (expected[link].size() > 0) begin
        item = expected[link].pop_front();
        skipped[item.domain]++;
      end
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

    // codes at the design's frame starts, and the INIT2 owed for one of them kept in INIT1
    longint kept_codes[$];
    longint kept_init2_due;
    int kept_entering;
    int kept_sending;

    // the design's link is outside RUN from input register cycle design_out_from, when design_outside is set.
    // there an idle cycle ends the frame its deframer follows.
    bit design_outside;
    longint design_out_from;
    int frames_ended_idle;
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
    bit grant_wait;
    int drain_percent;
    bit withhold;
    logic [39:0] last_bound_rx;
    bit bound_rx_valid;
    bit counter_moving;
    rec_t last_rec_rx;
    bit rec_rx_valid;

    // the design's frames as its tx pins carry them, followed in every state of this side. a record needs a
    // clean start, all 256 credits back, when it lies 2^27 or more after the record sent before it in the
    // same stay in RUN. the first record of a stay goes on any credit, as the grant shows the queue empty.
    int design_owed;
    bit design_record;
    int design_count;
    int design_taken;
    logic [12:0] design_hi;
    bit design_in_run;
    logic [39:0] design_previous;
    int header_credits;
    longint header_cycle;
    longint last_grant;
    int edge_words;
    bit words_unsure;
    int record_frames;
    int frame_taken;

    // the design takes frames once it is in RUN, which its final INIT2 starts. a bound tail delivered before
    // a credit pulse or a frame shows that is judged then, as the first record waits for the grant anyway.
    longint design_code_pin;
    bit design_running;
    logic [39:0] early_bounds[$];
    longint early_cycles[$];

    // own clean start toward the design
    bit own_in_run;
    logic [39:0] own_previous;

    // the design's grant at its rx_credit pins after its final INIT2 at the tx pins: nothing while its queue
    // holds records of the earlier stay, then 256 pulses in consecutive cycles
    localparam int GRANT_UNKNOWN = 0;
    localparam int GRANT_INIT = 1;
    localparam int GRANT_DUE = 2;
    localparam int GRANT_BURST = 3;
    localparam int GRANT_DONE = 4;
    int grant_phase;
    longint grant_code;
    int grant_held;
    longint grant_emptied;
    int grant_pulses;
    longint grant_first;
    int grants_checked;
    int grants_held;
    bit log_grants;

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
      design_owed = 0;
      design_record = 0;
      design_count = 0;
      design_taken = 0;
      design_hi = 13'h0;
      design_in_run = 0;
      design_previous = 40'h0;
      header_credits = 0;
      header_cycle = 0;
      last_grant = NEVER;
      edge_words = 0;
      words_unsure = 0;
      record_frames = 0;
      frame_taken = 0;
      own_in_run = 0;
      own_previous = 40'h0;
      design_code_pin = NEVER;
      design_running = 0;
      grant_wait = 0;
      design_outside = 0;
      design_out_from = 0;
      frames_ended_idle = 0;
      grant_phase = GRANT_UNKNOWN;
      grant_code = NEVER;
      grant_held = -1;
      grant_emptied = -1;
      grant_pulses = 0;
      grant_first = NEVER;
      grants_checked = 0;
      grants_held = 0;
      log_grants = 0;
    endfunction

    // the final INIT2 was at tx_data in the cycle before the last code's pin cycle, and a frame counts when its
    // header, at the rx pins in the cycle before the bound tail, is decoded in RUN, in the cycle after
    function void design_seen_running(longint pin_cycle);
      if (design_outside && design_out_from <= pin_cycle - 2)
        design_outside = 0;
      if (design_running)
        return;
      design_running = 1;
      foreach (early_bounds[index])
        if (early_cycles[index] >= design_code_pin - 1)
          board.bound(link, early_bounds[index]);
      early_bounds.delete();
      early_cycles.delete();
    endfunction

    // on a longer link a code is seen after bounds that this code may still let in, when it is the final INIT2
    function void design_code_seen(longint pin_cycle, bit second);
      design_leaves(pin_cycle - 2);
      grant_phase = second ? GRANT_DUE : GRANT_INIT;
      grant_code = pin_cycle;
      grant_held = -1;
      grant_emptied = -1;
      grant_first = NEVER;
      design_in_run = 0;
      design_code_pin = pin_cycle;
      design_running = 0;
      for (int index = early_cycles.size() - 1; index >= 0; index--)
        if (early_cycles[index] < pin_cycle - 1) begin
          early_bounds.delete(index);
          early_cycles.delete(index);
        end
    endfunction

    // a flit at the design's tx pins in cycle p was decided in cycle p - 2, when its link was outside RUN for a
    // code and in RUN for anything else. a flit that makes the link leave RUN, at its rx pins after edge t, has
    // it outside from cycle t + 3.
    function void design_leaves(longint from);
      if (!design_outside || design_out_from > from) begin
        design_outside = 1;
        design_out_from = from;
      end
    endfunction

    function bit design_out_at(longint input_cycle);
      return design_outside && design_out_from <= input_cycle;
    endfunction

    function void bound_taken(logic [39:0] value, longint cycle);
      if (design_running) begin
        board.bound(link, value);
      end else begin
        early_bounds.push_back(value);
        early_cycles.push_back(cycle);
      end
    endfunction

    function bit clean_needed(bit in_run, logic [39:0] previous, logic [39:0] stamp);
      logic [39:0] distance;
      distance = stamp - previous;
      return in_run && distance[39:27] != 0;
    endfunction

    // the design's next record, stamped `stamp`, needs a clean start
    function bit needs_clean(logic [39:0] stamp);
      return clean_needed(design_in_run, design_previous, stamp);
    endfunction

    // the design holds all 256 credits for a record whose pin changes in cycle `now`: every pulse is counted
    // by the edge at which that record reaches the framer
    function bit holds_all(longint now);
      return design_credits == QUEUE_ENTRIES && last_grant + delay <= now + 4;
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
      own_in_run = 0;
      bound_sent_valid = 0;
      // records of the design's earlier stay still held here hold back the whole grant
      grant_wait = occupancy > 0;
      grant_count = grant_wait ? 0 : QUEUE_ENTRIES;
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
      // an idle cycle goes ahead of the first code, also after a cut bound frame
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
      grant_stop();
      positions_owed = 0;
      design_owed = 0;
      design_in_run = 0;
      design_running = 0;
      design_outside = 0;
      early_bounds.delete();
      early_cycles.delete();
      design_restarted();
    endfunction

    function void design_restarted();
      design_code = 0;
      final_seen = 0;
      init2_due = 0;
      code_arrival.delete();
      kept_init2_due = 0;
    endfunction

    // INIT1 and INIT2 go out every 4th cycle, apart from one final INIT2. a code that reaches the
    // design in INIT1, also in the cycle a re-init enters it, is answered by INIT2 in the cycle after
    // the next INIT1.
    function void design_init_flit(bit second, longint pin_cycle);
      longint gap;
      if (kept_init2_due != 0) begin
        if (!second || pin_cycle != kept_init2_due)
          fail($sformatf("link %0d sent %s at %0d, INIT2 due at %0d for a code kept in INIT1", link,
                         second ? "INIT2" : "INIT1", pin_cycle, kept_init2_due));
        kept_init2_due = 0;
      end
      kept_init2(second, pin_cycle);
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

    // the first INIT1 of a stay is at tx_data in cycle p when the link entered INIT1 at edge p - 2. a code at
    // the rx pins in cycle p - 5 reaches it in the cycle it enters INIT1, and one in cycle p - 4 as the INIT1
    // leaves, and either must bring INIT2 in cycle p + 1. a disabled link ignores the code, and the design's
    // INIT2 shortly before may have been its final one or not, so those cases are left out.
    function void kept_init2(bit second, longint pin_cycle);
      if (second || design_code == 1 && design_code_cycle == pin_cycle - 4 ||
          design_code == 2 && design_code_cycle + 8 > pin_cycle)
        return;
      foreach (kept_codes[index])
        if ((kept_codes[index] == pin_cycle - 5 || kept_codes[index] == pin_cycle - 4) &&
            board.state_at(link, kept_codes[index] + 1) == STATE_TAKES) begin
          kept_init2_due = pin_cycle + 1;
          if (kept_codes[index] == pin_cycle - 5)
            kept_entering++;
          else
            kept_sending++;
          break;
        end
    endfunction

    // the design leaves RUN without a code when its link_en is cleared, so its grant goes unchecked until
    // the next INIT2
    function void grant_stop();
      grant_phase = GRANT_UNKNOWN;
    endfunction

    // the first pulse is two cycles after the final INIT2 when the queue was empty then, and otherwise one cycle
    // before the release at the fpga_rep pins that emptied it, but never earlier than two cycles after the final
    // INIT2. the merge takes a record before the pins show it, so the first pulse is judged a few cycles into the
    // burst.
    function longint grant_due();
      if (grant_held < 0)
        grant_held = board.held_at(link, grant_code);
      if (grant_held > 0 && grant_emptied < 0 && board.emptied_at[link] > grant_code)
        grant_emptied = board.emptied_sure[link] ? board.emptied_at[link] : 0;
      if (grant_held == 0)
        return grant_code + 2;
      if (grant_held > 0 && grant_emptied > 0)
        return grant_emptied + GRANT_FROM_RELEASE > grant_code + 2 ? grant_emptied + GRANT_FROM_RELEASE : grant_code + 2;
      return -1;
    endfunction

    function void watch_grant(bit pulse, longint pin_cycle);
      longint due;
      due = grant_due();
      case (grant_phase)
        GRANT_DUE: begin
          if (pulse) begin
            grant_phase = GRANT_BURST;
            grant_first = pin_cycle;
            grant_pulses = 1;
          end else if (due >= 0 && pin_cycle >= due + 2 && pin_cycle > grant_code + 4) begin
            fail($sformatf("link %0d no credit by %0d, due at %0d (final INIT2 at %0d with %0d records held, emptied at %0d)",
                           link, pin_cycle, due, grant_code, grant_held, grant_emptied));
            grant_phase = GRANT_DONE;
          end
        end
        GRANT_BURST: begin
          if (!pulse) begin
            fail($sformatf("link %0d grant from %0d broke off after %0d of %0d pulses", link, grant_first, grant_pulses,
                           QUEUE_ENTRIES));
            grant_phase = GRANT_DONE;
          end else if (++grant_pulses == QUEUE_ENTRIES) begin
            grant_phase = GRANT_DONE;
          end
        end
        GRANT_INIT:
          if (pulse)
            fail($sformatf("link %0d credit pulse at %0d after INIT1 at %0d", link, pin_cycle, grant_code));
        default: ;
      endcase
      if ((grant_phase == GRANT_BURST || grant_phase == GRANT_DONE) && pin_cycle == grant_first + 8) begin
        if (log_grants)
          $display("grant on link %0d: final INIT2 at %0d with %0d records held, the last released at %0d, first credit at %0d",
                   link, grant_code, grant_held, board.emptied_at[link], grant_first);
        if (grant_held > 0 && grant_emptied < 0)
          fail($sformatf("link %0d granted credit at %0d with records of its earlier stay held, %0d at its final INIT2 at %0d",
                         link, grant_first, grant_held, grant_code));
        else if (due >= 0 && grant_first != due)
          fail($sformatf("link %0d first credit at %0d, due at %0d (final INIT2 at %0d with %0d records held, emptied at %0d)",
                         link, grant_first, due, grant_code, grant_held, grant_emptied));
        grants_checked += due >= 0;
        grants_held += due >= 0 && grant_held > 0;
      end
    endfunction

    function bit code_like(logic [31:0] flit);
      return (flit[31:28] == 4'hC || flit[31:28] == 4'hD) && flit[27:24] == 0;
    endfunction

    // inside a frame a code carries the counter of its own cycle. without a known offset the flit stays
    // frame data, and the count of edge words is no longer exact.
    function bit code_inside(logic [31:0] flit, longint pin_cycle);
      logic [23:0] distance;
      if (!code_like(flit))
        return 0;
      if (!capture.offset_known) begin
        words_unsure = 1;
        return 0;
      end
      distance = flit[23:0] - capture.counter_at(pin_cycle - 1) + 24'd3;
      return distance < 24'd7;
    endfunction

    // a frame is sent in consecutive cycles, so a gap or a code inside it shows that the design left RUN
    function void design_cut();
      if (design_record) begin
        record_frames++;
        frame_taken = design_taken;
        board.frame_cut(link);
      end
      design_owed = 0;
    endfunction

    // a design frame that starts with a record needing a clean start while this side holds records of the
    // link or owes credits breaks the rule that keeps its stamp rebuild exact
    function void check_clean_start(logic [39:0] stamp);
      if (state != RUN || !needs_clean(stamp))
        return;
      if (header_credits != QUEUE_ENTRIES || header_cycle < last_grant + delay + 4)
        fail($sformatf("link %0d started a record frame at %0d whose record %010h needs a clean start, with %0d of %0d credits granted, the last at %0d, %0d records held and %0d credits owed",
                       link, header_cycle, stamp, header_credits, QUEUE_ENTRIES, last_grant, occupancy, grant_count));
    endfunction

    function void take_design(logic [31:0] flit, bit valid, longint pin_cycle);
      logic [39:0] stamp;
      if (!valid) begin
        if (design_owed > 0)
          design_cut();
        return;
      end
      if (design_owed == 0) begin
        if (code_like(flit)) begin
          design_code_seen(pin_cycle, flit[31:28] == 4'hD);
          return;
        end
        design_seen_running(pin_cycle);
        if (flit[31:28] == 4'hA && flit[27:24] != 0 && flit[27:24] <= 8 && flit[23:13] == 0) begin
          design_record = 1;
          design_count = flit[27:24];
          design_owed = 2 * design_count + 1;
          design_taken = 1;
          design_hi = flit[12:0];
          header_credits = design_credits;
          header_cycle = pin_cycle;
        end else if (flit[31:28] == 4'hB) begin
          design_record = 0;
          design_owed = 1;
          design_taken = 1;
        end else begin
          words_unsure = 1;
        end
        return;
      end
      if (code_inside(flit, pin_cycle)) begin
        design_cut();
        design_code_seen(pin_cycle, flit[31:28] == 4'hD);
        return;
      end

      // edge words sit where an odd number of flits is still owed, the tail excepted
      if (design_record && design_owed % 2 == 1 && design_owed > 1) begin
        stamp = {design_hi, flit[26:0]};
        if (design_owed == 2 * design_count + 1)
          check_clean_start(stamp);
        edge_words++;
        design_in_run = 1;
        design_previous = stamp;
      end
      design_owed--;
      design_taken++;
      if (design_owed == 0 && design_record) begin
        record_frames++;
        frame_taken = design_taken;
      end
    endfunction

    function void receive_flit(logic [31:0] flit, longint pin_cycle);
      rec_t rec;
      logic [39:0] value;
      bit code;

      code = (flit[31:28] == 4'hC || flit[31:28] == 4'hD) && (rx_phase == 0 && state == RUN || init_plausible(flit, pin_cycle));
      if (code) begin
        design_init_flit(flit[31:28] == 4'hD, pin_cycle);
      end else begin
        if (kept_init2_due != 0)
          fail($sformatf("link %0d sent %08h at %0d, INIT2 due at %0d for a code kept in INIT1", link, flit,
                         pin_cycle, kept_init2_due));
        design_restarted();
      end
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

      if (pending.size() > 0 && credits > 0 && !hold_tx &&
          (credits == QUEUE_ENTRIES || !clean_needed(own_in_run, own_previous, pending[0].stamp))) begin
        count = 1;
        while (count < 8 && count < pending.size() && count < credits &&
               pending[count].stamp[39:27] == pending[0].stamp[39:27])
          count++;
        bad = corrupt == 1 || corrupt == 2;
        flit = {4'hA, 4'(count), 11'b0, pending[0].stamp[39:27]};
        crc = crc_flit(16'hFFFF, flit);
        // bit 27 makes every count invalid, 0 or above 8, so that the design finds it at the header
        if (corrupt == 2)
          flit[27] = ~flit[27];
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
          own_in_run = 1;
          own_previous = rec.stamp;
        end
        crc = crc_half(crc, 16'h0000);
        // kind 4 spoils the tail's crc alone
        if (corrupt == 4)
          crc[0] = ~crc[0];
        bad = bad || corrupt == 4;
        if (bad)
          corrupt = 0;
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

      // the design takes flits by position until a frame it has started ends, even when this side cut it. outside
      // RUN an idle cycle ends it too.
      if (!valid && positions_owed > 0 && design_out_at(cycle + 1)) begin
        positions_owed = 0;
        frames_ended_idle++;
      end
      in_frame = positions_owed > 0;
      if (valid && !in_frame && code_like(flit))
        kept_codes.push_back(cycle);
      while (kept_codes.size() > 0 && kept_codes[0] + 16 < cycle)
        void'(kept_codes.pop_front());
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
        if (!in_frame)
          design_leaves(cycle + 3);
        return;
      end
      // a flit with reserved bits set is no code, so the design keeps its state
      if (kind == KIND_INIT) begin
        if (!bad && !in_frame) begin
          if (flit[31:28] == 4'hC)
            design_leaves(cycle + 3);
          board.invalidate(link);
          design_down = 0;
          code_arrival.push_back(cycle);
        end
        return;
      end
      if (bad && in_frame && positions_owed == 0 && (kind == KIND_RECORD_TAIL || kind == KIND_BOUND_TAIL))
        design_leaves(cycle + 3);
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
          bound_taken(bound, cycle);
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
        if (credit)
          design_seen_running(pin_cycle);
        if (credit)
          watch_grant(1, pin_cycle);
        take_design(flit, valid, pin_cycle);
        if (!credit)
          watch_grant(0, pin_cycle);
        if (valid)
          receive_flit(flit, pin_cycle);
      end

      // drain and return credits
      if (occupancy > 0 && $urandom_range(99) < drain_percent) begin
        occupancy--;
        if (!grant_wait)
          grant_count++;
        else if (occupancy == 0)
          grant_count = QUEUE_ENTRIES;
        grant_wait = grant_wait && occupancy > 0;
      end
      credit = 0;
      if (state == RUN && grant_count > 0 && !withhold) begin
        grant_count--;
        credit = 1;
        design_credits++;
        last_grant = cycle;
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
