package dfe_mapping_model_pkg;
  import dfe_ref_model::*;

  class mapping_model;
    zone_model zone;

    // settings (rates in per mille)
    bit traffic = 0;
    int lookup_rate = 1000;
    int update_rate = 1000;
    int update_focus = 0;
    int lookup_focus = 0;
    int kill_rate = 30;
    int own_ready_rate = 1000;
    int acquire_latency_low = 1;
    int acquire_latency_high = 16;
    int release_latency_low = 1;
    int release_latency_high = 16;
    int ack_latency_low = 4;
    int ack_latency_high = 64;
    int ack_order = 0;                 // 1: acknowledge the sources of a destination in alternating order
    int ack_gap = 300;
    int race_delay_max = -1;           // >= 0: updates chase lines whose last beat just arrived
    bit hammer = 0;                    // both links name one open source every cycle
    bit hammer_spread = 0;             // the hammered region is drawn from every open region, one per cycle
    int hammer_rate = 1000;            // spread hammer: share of cycles with a same-bank pair
    bit lookup_sweep = 0;              // lookups walk all 128 slots of each visible source
    int pinned_region = -1;            // >= 0: every lookup names a moved slot of this region
    int marker_partner = 500;          // the other link names the marker's region in the same cycle
    int response_delay = 4;            // clk_core edges from lookup acceptance to the sampled response
    int burst_region = -1;             // pairs of increments to two slots of this region in consecutive cycles
    int burst_left = 0;
    bit pair_on = 0;                   // same-slot pairs chase the target lines through their commits
    int pair_window = 40;              // cycles of pairs after the last beat of a target line
    int filler_floor = 8;              // the hammer of a pair run names only lines with at least this count
    bit pair_target [int];             // location -> chased by same-slot pairs
    int fresh_cycles = 0;              // > 0: a granted destination is hammered this long from its grant
    int own_hold = 0;                  // > 0: map_own_ready stays low this long for the ops in own_hold_ops
    int own_hold_ops = 0;              // bit per map_own_op
    bit marker_double = 0;             // an acquire marker goes out on both links in one cycle

    // outputs
    bit lkp_valid;
    int lkp_region;
    int lkp_slot;
    bit cnt_valid [2];
    int cnt_region [2];
    int cnt_slot [2];
    int cnt_kind [2];
    bit own_ready;
    bit ack_valid;
    int ack_region;

    // what each link carries
    int cnt_where [2];
    int cnt_line [2];
    bit cnt_stray [2];
    bit cnt_fresh [2];                 // names an empty slot of a fresh destination, no line behind it
    bit ack_stray;

    typedef struct {
      int region;
      int kind;
      longint due;
      bit stray;
    } marker_t;

    typedef struct {
      int region;
      longint due;
      bit stray;
    } ack_t;

    typedef struct {
      int source;
      int dest;
      longint since;
    } waiting_t;

    typedef struct {
      int where;
      bit decrement;
    } directed_t;

    typedef struct {
      int where;
      longint due;
    } race_t;

    typedef struct {
      longint due;
      int where;
      int rule;
      int target;
    } expect_t;

    typedef struct {
      int op;
      int region;
      longint since;                   // edge that first saw it waiting
    } held_t;

    marker_t markers [$];
    ack_t acks [$];
    waiting_t waiting [$];
    directed_t directed [$];
    race_t races [$];
    expect_t expects [$];
    int dest_order;
    int sweep_cursor [int];            // next slot of each visible source
    int sweep_turn;
    held_t held [$];                   // held ownership messages, for the test to answer early
    bit own_waiting;                   // a message was offered and not taken at the last edge
    longint own_hold_until;

    // statistics
    longint lookups;
    longint updates;
    longint transfers;                 // every accepted item of both count links, markers included
    longint hits;
    longint must_hits;
    longint link_stalls;
    longint same_cycle_partners;
    longint race_updates;
    longint swept;
    longint same_slot_pairs;
    longint crossing_pairs;            // a decrement then an increment of a count of 1
    int strays_sent;
    int stream_region = -1;            // region of the last source data beat
    int chased = -1;                   // target location whose pairs run now
    longint chased_until;
    int pair_turn;
    int fresh_region = -1;             // destination hammered since its grant
    longint fresh_until;
    int fresh_slot [2];
    int fresh_undo_region;             // region of the increments to take back, kept across a new grant
    bit fresh_undo;                    // the increments of the last cycle are taken back next
    longint fresh_pairs;
    int doubles;                       // acquire markers sent twice in one cycle

    function new(zone_model z);
      zone = z;
      reset();
      lookups = 0;
      updates = 0;
      transfers = 0;
      hits = 0;
      must_hits = 0;
      link_stalls = 0;
      same_cycle_partners = 0;
      race_updates = 0;
      swept = 0;
      same_slot_pairs = 0;
      crossing_pairs = 0;
      strays_sent = 0;
      pair_turn = 0;
      fresh_pairs = 0;
      doubles = 0;
      dest_order = 0;
      sweep_turn = 0;
    endfunction

    function void reset();
      markers.delete();
      acks.delete();
      waiting.delete();
      directed.delete();
      races.delete();
      expects.delete();
      sweep_cursor.delete();
      lkp_valid = 0;
      cnt_valid[0] = 0;
      cnt_valid[1] = 0;
      cnt_fresh[0] = 0;
      cnt_fresh[1] = 0;
      fresh_region = -1;
      fresh_undo = 0;
      own_ready = 0;
      ack_valid = 0;
      held.delete();
      own_waiting = 0;
      own_hold_until = -1;
    endfunction

    // OBSERVE
    function void observe_own(port_view view);
      own_waiting = view.own_valid && !view.own_ready;
      if (own_waiting && own_hold > 0 && own_hold_until < 0 && own_hold_ops[view.own_op]) begin
        held_t item;
        item.op = view.own_op;
        item.region = view.own_region;
        item.since = now;
        held.push_back(item);
        own_hold_until = now + own_hold;
      end
      if (!(view.own_valid && view.own_ready))
        return;
      own_hold_until = -1;
      case (view.own_op)
        0: begin
          sweep_cursor.delete(view.own_region);
          zone.on_acquire(view.own_region);
          if (zone.source_phase[view.own_region] == PHASE_ASKED)
            schedule_marker(view.own_region, 2, acquire_latency_low, acquire_latency_high);
        end
        1: begin
          zone.on_release(view.own_region);
          if (zone.source_phase[view.own_region] == PHASE_RELEASING || zone.dest_phase[view.own_region] == PHASE_RELEASING)
            schedule_marker(view.own_region, 3, release_latency_low, release_latency_high);
        end
        2: zone.on_release_done(view.own_region);
        default: fail($sformatf("map_own_op %0d", view.own_op));
      endcase
    endfunction

    function void schedule_marker(int region, int kind, int low, int high);
      marker_t item;
      item.region = region;
      item.kind = kind;
      item.due = now + random_range(low, high);
      item.stray = 0;
      markers.push_back(item);
    endfunction

    // A marker that matches no waiting context; the block counts it as a protocol error.
    function void send_stray_marker(int region, int kind, longint due = -1);
      marker_t item;
      item.region = region;
      item.kind = kind;
      item.due = due < 0 ? now : due;
      item.stray = 1;
      markers.push_front(item);
      strays_sent++;
    endfunction

    function void add_directed(int where, bit decrement);
      directed_t item;
      item.where = where;
      item.decrement = decrement;
      directed.push_back(item);
    endfunction

    function void send_stray_ack(int region, longint due = -1);
      ack_t item;
      item.region = region;
      item.due = due < 0 ? now : due;
      item.stray = 1;
      acks.push_front(item);
      strays_sent++;
    endfunction

    function void observe_links(port_view view);
      bit accepted [2];
      if (cnt_valid[0] || cnt_valid[1])
        if (!view.cnt_ready[0] && !view.in_reset)
          link_stalls++;
      for (int k = 0; k < 2; k++)
        accepted[k] = cnt_valid[k] && view.cnt_ready[k];

      // acquire markers, then updates, then release markers
      for (int k = 0; k < 2; k++)
        if (accepted[k] && cnt_kind[k] == 2 && !cnt_stray[k])
          zone.on_acquire_marker(cnt_region[k]);
      for (int k = 0; k < 2; k++)
        if (accepted[k] && cnt_kind[k] < 2 && !cnt_fresh[k]) begin
          zone.apply_update(cnt_where[k], cnt_line[k], cnt_kind[k] == 1, zone.counted_by_block(cnt_region[k]));
          updates++;
        end
      for (int k = 0; k < 2; k++)
        if (accepted[k] && cnt_kind[k] == 3 && !cnt_stray[k])
          zone.on_release_marker(cnt_region[k]);
      for (int k = 0; k < 2; k++)
        if (accepted[k])
          transfers++;

      for (int k = 0; k < 2; k++)
        if (accepted[k])
          cnt_valid[k] = 0;
    endfunction

    function void observe_ack(port_view view);
      if (ack_valid && view.ack_ready) begin
        if (!ack_stray)
          zone.on_ack(ack_region);
        ack_valid = 0;
      end
    endfunction

    function void observe_lookups(port_view view);
      while (expects.size() > 0 && expects[0].due < now) begin
        fail($sformatf("no response for the lookup of %0d:%0d", expects[0].where / SLOTS, expects[0].where % SLOTS));
        void'(expects.pop_front());
      end
      if (view.rsp_valid) begin
        if (expects.size() == 0 || expects[0].due != now) begin
          fail("map_rsp_valid without a lookup accepted 4 cycles before");
        end else begin
          expect_t item;
          int where;
          item = expects.pop_front();
          where = item.where;
          if (view.rsp_hit) begin
            hits++;
            if (item.rule == 0)
              fail($sformatf("lookup of %0d:%0d hit %0d:%0d but the line was not moved or its source is not open",
                             where / SLOTS, where % SLOTS, view.rsp_region, view.rsp_slot));
            else if (item.rule == 2 && view.rsp_region * SLOTS + view.rsp_slot != item.target)
              fail($sformatf("lookup of %0d:%0d hit %0d:%0d, the move map says %0d:%0d",
                             where / SLOTS, where % SLOTS, view.rsp_region, view.rsp_slot, item.target / SLOTS, item.target % SLOTS));
            else if (item.rule == 1)
              zone.check_hit_data(where, view.rsp_region, view.rsp_slot);
          end else begin
            if (item.rule == 2)
              fail($sformatf("lookup of moved line %0d:%0d missed while its source is visible", where / SLOTS, where % SLOTS));
            if (view.rsp_region * SLOTS + view.rsp_slot != where)
              fail($sformatf("missed lookup of %0d:%0d answered %0d:%0d", where / SLOTS, where % SLOTS, view.rsp_region, view.rsp_slot));
          end
          if (item.rule == 2)
            must_hits++;
        end
      end
      if (lkp_valid && view.lkp_ready) begin
        expect_t item;
        item.due = now + response_delay;
        item.where = lkp_region * SLOTS + lkp_slot;
        item.rule = zone.lookup_rule(item.where, item.target);
        expects.push_back(item);
        lookups++;
        lkp_valid = 0;
      end
    endfunction

    // A data beat of a source reached the block; lines ending in it will commit soon.
    function void note_data_beat(int region, int beat);
      int granule;
      stream_region = region;
      if (pair_on) begin
        granule = FIRST_GRANULE;
        for (int s = 0; s < zone.lines_at[region] && granule / 8 <= beat; s++) begin
          int last;
          last = granule + zone.length_at[region * SLOTS + s] - 1;
          if (last / 8 == beat && pair_target.exists(region * SLOTS + s)) begin
            chased = region * SLOTS + s;
            chased_until = now + pair_window;
          end
          granule = last + 1;
        end
      end
      if (race_delay_max < 0)
        return;
      granule = FIRST_GRANULE;
      for (int s = 0; s < zone.lines_at[region]; s++) begin
        int last;
        last = granule + zone.length_at[region * SLOTS + s] - 1;
        if (last / 8 == beat) begin
          race_t item;
          item.where = region * SLOTS + s;
          item.due = now + random_range(0, race_delay_max);
          races.push_back(item);
        end
        if (last / 8 > beat)
          break;
        granule = last + 1;
      end
    endfunction

    // GENERATE
    function int choose_region(int focus);
      if (zone.open_regions.size() > 0 && chance(focus))
        return zone.open_regions[random_range(0, zone.open_regions.size() - 1)];
      return random_range(0, REGIONS - 1);
    endfunction

    function bit choose_kind(int where, int other_where, int other_delta, output bit decrement);
      int line;
      int value;
      line = zone.named[where];
      if (line < 0)
        return 0;
      value = zone.count[line] + (where == other_where ? other_delta : 0);
      if (value <= 0)
        return 0;
      if (value >= 255)
        decrement = 1;
      else if (value == 1)
        decrement = chance(kill_rate);
      else if (value > 12)
        decrement = chance(700);
      else
        decrement = chance(450);
      return 1;
    endfunction

    function bit pick_update(int region, int other_where, int other_delta, output int where, output bit decrement);
      // two different fillers of the region
      if (region >= 0 && pair_on) begin
        int fillers [$];
        for (int s = 0; s < zone.lines_at[region]; s++)
          if (zone.named[region * SLOTS + s] >= 0 && zone.count[zone.named[region * SLOTS + s]] >= filler_floor &&
              region * SLOTS + s != other_where)
            fillers.push_back(region * SLOTS + s);
        if (fillers.size() == 0)
          return 0;
        where = fillers[random_range(0, fillers.size() - 1)];
        return choose_kind(where, other_where, other_delta, decrement);
      end
      for (int attempt = 0; attempt < 8; attempt++) begin
        int r;
        int candidate;
        r = region >= 0 ? region : choose_region(update_focus);
        if (zone.lines_at[r] == 0 || !zone.may_name(r))
          continue;
        candidate = r * SLOTS + random_range(0, zone.lines_at[r] - 1);
        if (choose_kind(candidate, other_where, other_delta, decrement)) begin
          where = candidate;
          return 1;
        end
      end

      // walk to the next live line
      if (region < 0) begin
        int start;
        start = random_range(0, REGIONS - 1);
        for (int step = 0; step < REGIONS; step++) begin
          int r;
          r = (start + step) % REGIONS;
          if (!zone.may_name(r))
            continue;
          for (int s = 0; s < zone.lines_at[r]; s++)
            if (choose_kind(r * SLOTS + s, other_where, other_delta, decrement)) begin
              where = r * SLOTS + s;
              return 1;
            end
        end
      end
      return 0;
    endfunction

    function void put_update(int k, int where, bit decrement);
      cnt_valid[k] = 1;
      cnt_fresh[k] = 0;
      cnt_where[k] = where;
      cnt_line[k] = zone.named[where];
      cnt_region[k] = where / SLOTS;
      cnt_slot[k] = where % SLOTS;
      cnt_kind[k] = decrement ? 1 : 0;
      cnt_stray[k] = 0;
    endfunction

    function void put_marker(int k, marker_t item);
      cnt_valid[k] = 1;
      cnt_fresh[k] = 0;
      cnt_where[k] = -1;
      cnt_region[k] = item.region;
      cnt_slot[k] = random_range(0, SLOTS - 1);
      cnt_kind[k] = item.kind;
      cnt_stray[k] = item.stray;
    endfunction

    function int hammer_region();
      if (pair_on)
        return stream_region >= 0 && zone.lines_at[stream_region] > 0 && zone.may_name(stream_region) ? stream_region : -1;
      for (int i = zone.open_regions.size() - 1; i >= 0; i--) begin
        int r;
        r = zone.open_regions[i];
        if (zone.source_phase[r] == PHASE_OWNED && zone.lines_at[r] > 0)
          return r;
      end
      return -1;
    endfunction

    // Both links of one cycle name one open region, so they meet in the bank of its context.
    function int spread_region();
      int choices [$];
      if (!chance(hammer_rate))
        return -1;
      foreach (zone.open_regions[i]) begin
        int r;
        r = zone.open_regions[i];
        if (zone.lines_at[r] > 0 && zone.may_name(r))
          choices.push_back(r);
      end
      if (choices.size() == 0)
        return -1;
      return choices[random_range(0, choices.size() - 1)];
    endfunction

    function void generate_links();
      int partner_region;
      int other_where;
      int other_delta;
      int hammer_target;
      partner_region = -1;
      other_where = -1;
      other_delta = 0;

      // markers due
      for (int i = 0; i < markers.size() && !(cnt_valid[0] && cnt_valid[1]); i++)
        if (markers[i].due <= now) begin
          int k;
          k = cnt_valid[0] ? 1 : cnt_valid[1] ? 0 : random_range(0, 1);
          put_marker(k, markers[i]);
          if (marker_double && markers[i].kind == 2 && !markers[i].stray && !cnt_valid[1 - k]) begin
            marker_t copy;
            copy = markers[i];
            copy.stray = 1;
            put_marker(1 - k, copy);
            strays_sent++;
            doubles++;
          end
          if (!markers[i].stray)
            partner_region = markers[i].region;
          markers.delete(i);
          i--;
        end
      if (!traffic)
        return;
      if (burst_left > 0 && !cnt_valid[0] && !cnt_valid[1]) begin
        if (burst_pair())
          return;
      end
      if (!cnt_valid[0] && !cnt_valid[1] && fresh_pair())
        return;
      if (pair_on && !cnt_valid[0] && !cnt_valid[1]) begin
        pair_turn = (pair_turn + 1) % 3;
        if (pair_turn != 0 && chased_pair())
          return;
      end
      hammer_target = -1;
      if (hammer)
        hammer_target = hammer_spread ? spread_region() : hammer_region();

      for (int k = 0; k < 2; k++) begin
        int where;
        bit decrement;
        bit found;
        if (cnt_valid[k])
          continue;
        found = 0;
        if (partner_region >= 0 && chance(marker_partner)) begin
          found = pick_update(partner_region, other_where, other_delta, where, decrement);
          if (found)
            same_cycle_partners++;
        end
        while (!found && directed.size() > 0) begin
          directed_t item;
          item = directed.pop_front();
          if (zone.named[item.where] >= 0 && zone.may_name(item.where / SLOTS) &&
              !(item.decrement && zone.count[zone.named[item.where]] == 0) &&
              !(!item.decrement && zone.count[zone.named[item.where]] == 255)) begin
            where = item.where;
            decrement = item.decrement;
            found = 1;
          end
        end
        while (!found && races.size() > 0 && races[0].due <= now) begin
          race_t item;
          item = races.pop_front();
          if (zone.may_name(item.where / SLOTS) && choose_kind(item.where, other_where, other_delta, decrement)) begin
            where = item.where;
            found = 1;
            race_updates++;
          end
        end
        if (!found && hammer_target >= 0)
          found = pick_update(hammer_target, other_where, other_delta, where, decrement);
        if (!found && chance(update_rate))
          found = pick_update(-1, other_where, other_delta, where, decrement);
        if (found) begin
          put_update(k, where, decrement);
          other_where = where;
          other_delta = decrement ? -1 : 1;
        end
      end
    endfunction

    // Two live lines of the burst region, named at different slots so the pair is not merged.
    function bit burst_pair();
      int first;
      int second;
      int lines;
      lines = zone.lines_at[burst_region];
      for (int attempt = 0; attempt < 64; attempt++) begin
        first = burst_region * SLOTS + random_range(0, lines - 1);
        second = burst_region * SLOTS + random_range(0, lines - 1);
        if (first != second && zone.named[first] >= 0 && zone.named[second] >= 0 &&
            zone.count[zone.named[first]] inside {[1:250]} && zone.count[zone.named[second]] inside {[1:250]}) begin
          put_update(0, first, 1'b0);
          put_update(1, second, 1'b0);
          burst_left--;
          return 1;
        end
      end
      burst_left = 0;
      return 0;
    endfunction

    // A destination is active from its grant, so updates to its empty slots are applied while its ZERO may still
    // be pending. Each cycle increments two slots of it and the next takes them back, so every count must end at
    // the value of the lines moved there.
    function void note_grant(int region);
      if (fresh_cycles <= 0)
        return;
      fresh_region = region;
      fresh_until = now + fresh_cycles;
    endfunction

    function bit fresh_pair();
      if (fresh_region < 0 || !(fresh_undo || now <= fresh_until))
        return 0;
      if (!zone.may_name(fresh_undo ? fresh_undo_region : fresh_region))
        return 0;
      if (!fresh_undo) begin
        fresh_slot[0] = random_range(0, SLOTS - 1);
        fresh_slot[1] = (fresh_slot[0] + random_range(1, SLOTS - 1)) % SLOTS;
        fresh_undo_region = fresh_region;
        fresh_pairs++;
      end
      for (int k = 0; k < 2; k++) begin
        cnt_valid[k] = 1;
        cnt_fresh[k] = 1;
        cnt_where[k] = fresh_undo_region * SLOTS + fresh_slot[k];
        cnt_line[k] = -1;
        cnt_region[k] = fresh_undo_region;
        cnt_slot[k] = fresh_slot[k];
        cnt_kind[k] = fresh_undo ? 1 : 0;
        cnt_stray[k] = 0;
      end
      fresh_undo = !fresh_undo;
      return 1;
    endfunction

    // Both links name the chased line in one cycle, a decrement on link 0 and an increment on link 1 while its
    // count is 1. A block that applied them one after the other with the commit between would see 0 and drop
    // the line. At other counts the pair takes each kind at random.
    function bit chased_pair();
      int line;
      int value;
      bit first;
      bit second;
      if (chased < 0 || now > chased_until)
        return 0;
      line = zone.named[chased];
      if (line < 0 || !zone.may_name(chased / SLOTS) || zone.count[line] == 0)
        return 0;
      value = zone.count[line];
      if (value == 1) begin
        first = 1'b1;
        second = 1'b0;
        crossing_pairs++;
      end else begin
        first = value >= 254 || chance(500);
        second = first ? chance(500) : value >= 253 || chance(500);
      end
      put_update(0, chased, first);
      put_update(1, chased, second);
      same_slot_pairs++;
      return 1;
    endfunction

    // Every slot of a visible source, moved or not, in turn over the visible sources.
    function bit sweep_lookup();
      int visible [$];
      foreach (zone.open_regions[i]) begin
        int r;
        r = zone.open_regions[i];
        if ((zone.source_phase[r] == PHASE_MOVED || zone.source_phase[r] == PHASE_ACKED) && zone.may_look_up(r)) begin
          if (!sweep_cursor.exists(r))
            sweep_cursor[r] = 0;
          if (sweep_cursor[r] < SLOTS)
            visible.push_back(r);
        end
      end
      if (visible.size() == 0)
        return 0;
      sweep_turn++;
      lkp_valid = 1;
      lkp_region = visible[sweep_turn % visible.size()];
      lkp_slot = sweep_cursor[lkp_region];
      sweep_cursor[lkp_region] = lkp_slot + 1;
      swept++;
      return 1;
    endfunction

    // A moved slot of the pinned region, while the mapping side may still look it up.
    function bit pinned_lookup();
      int moved [$];
      if (!zone.may_look_up(pinned_region))
        return 0;
      for (int s = 0; s < zone.lines_at[pinned_region]; s++)
        if (zone.forward[pinned_region * SLOTS + s] >= 0)
          moved.push_back(s);
      if (moved.size() == 0)
        return 0;
      lkp_valid = 1;
      lkp_region = pinned_region;
      lkp_slot = moved[random_range(0, moved.size() - 1)];
      return 1;
    endfunction

    function void generate_lookup();
      if (pinned_region >= 0 && pinned_lookup())
        return;
      if (lookup_sweep && sweep_lookup())
        return;
      // now and then a slot of any region, which misses unless it names a visible source
      if (chance(20)) begin
        int r;
        r = random_range(0, REGIONS - 1);
        if (zone.may_look_up(r)) begin
          lkp_valid = 1;
          lkp_region = r;
          lkp_slot = random_range(0, SLOTS - 1);
          return;
        end
      end
      for (int attempt = 0; attempt < 8; attempt++) begin
        int r;
        r = choose_region(lookup_focus);
        if (zone.lines_at[r] == 0 || !zone.may_look_up(r))
          continue;
        lkp_valid = 1;
        lkp_region = r;
        lkp_slot = random_range(0, zone.lines_at[r] - 1);
        return;
      end
    endfunction

    function void schedule_acks();
      while (zone.moved_sources.size() > 0) begin
        int source;
        source = zone.moved_sources.pop_front();
        if (ack_order && zone.dest_of[source] >= 0) begin
          waiting_t item;
          item.source = source;
          item.dest = zone.dest_of[source];
          item.since = now;
          waiting.push_back(item);
        end else begin
          add_ack(source, 0);
        end
      end
      for (int i = 0; i < waiting.size(); i++) begin
        int partner;
        partner = -1;
        for (int j = i + 1; j < waiting.size(); j++)
          if (waiting[j].dest == waiting[i].dest)
            partner = j;
        if (partner >= 0) begin
          int first;
          int second;
          first = dest_order % 2 == 0 ? waiting[i].source : waiting[partner].source;
          second = dest_order % 2 == 0 ? waiting[partner].source : waiting[i].source;
          dest_order++;
          add_ack(first, 0);
          add_ack(second, ack_gap);
          waiting.delete(partner);
          waiting.delete(i);
          i--;
        end else if (now - waiting[i].since > 200) begin
          add_ack(waiting[i].source, 0);
          waiting.delete(i);
          i--;
        end
      end
    endfunction

    function void add_ack(int source, int extra);
      ack_t item;
      item.region = source;
      item.due = now + extra + random_range(ack_latency_low, ack_latency_high);
      item.stray = 0;
      acks.push_back(item);
    endfunction

    function void drive();
      own_ready = chance(own_ready_rate);
      // While messages are held, ready rises only for one already seen waiting.
      if (own_hold > 0)
        own_ready = own_ready && own_waiting && now >= own_hold_until;

      schedule_acks();
      if (!ack_valid)
        for (int i = 0; i < acks.size(); i++)
          if (acks[i].due <= now) begin
            ack_valid = 1;
            ack_region = acks[i].region;
            ack_stray = acks[i].stray;
            acks.delete(i);
            break;
          end

      if (!lkp_valid && traffic && chance(lookup_rate))
        generate_lookup();

      if (!cnt_valid[0] && !cnt_valid[1])
        generate_links();
    endfunction

    // nothing left to send or to receive
    function bit quiet();
      return markers.size() == 0 && acks.size() == 0 && waiting.size() == 0 && !ack_valid &&
             !cnt_valid[0] && !cnt_valid[1] && !lkp_valid && expects.size() == 0;
    endfunction

  endclass

endpackage
