package dfe_ref_model;

  // SIZES
  localparam int REGIONS = 4096;
  localparam int SLOTS = 128;
  localparam int LINES = REGIONS * SLOTS;
  localparam int FIRST_GRANULE = 24;
  localparam int END_GRANULE = 512;
  localparam int LIVE_FLAG = 16'h8000;

  // Source phases follow the ownership messages; a destination uses OWNED, RELEASING and RELEASED only
  localparam byte PHASE_NONE      = 0;
  localparam byte PHASE_ASKED     = 1;   // ACQUIRE seen, marker not yet accepted
  localparam byte PHASE_OWNED     = 2;   // acquire marker accepted (destination: granted)
  localparam byte PHASE_MOVED     = 3;
  localparam byte PHASE_ACKED     = 4;
  localparam byte PHASE_RELEASING = 5;   // RELEASE seen
  localparam byte PHASE_RELEASED  = 6;   // release marker accepted
  localparam byte PHASE_DONE      = 7;   // RELEASE_DONE seen, completion pending

  // REPORTING
  int errors = 0;
  longint now = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", now, message);
  endfunction

  // RANDOM NUMBERS
  longint unsigned random_state = 64'h9e3779b97f4a7c15;

  function automatic void seed_random(int seed);
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(unsigned'(seed) + 1) * 64'hd1b54a32d192ed03);
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  // per mille
  function automatic bit chance(int per_mille);
    return int'(random32() % 1000) < per_mille;
  endfunction

  // LINE DATA
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = (x ^ (x >> 30)) * 64'hbf58476d1ce4e5b9;
    x = (x ^ (x >> 27)) * 64'h94d049bb133111eb;
    return x ^ (x >> 31);
  endfunction

  // A line keeps the id of its first location, so a copy can be checked anywhere
  function automatic logic [63:0] granule_data(logic [15:0] zone, int line, int index);
    return mix64({zone, 13'd0, line[18:0], 13'd0, index[2:0]});
  endfunction

  // PORTS SEEN AT A CLK_CORE EDGE
  typedef struct {
    bit in_reset;
    bit lkp_valid;
    bit lkp_ready;
    bit rsp_valid;
    bit rsp_hit;
    int rsp_region;
    int rsp_slot;
    bit cnt_ready [2];
    bit own_valid;
    bit own_ready;
    int own_op;
    int own_region;
    bit ar_valid;
    bit ar_ready;
    longint ar_addr;
    int ar_len;
    bit r_valid;
    bit r_ready;
    bit aw_valid;
    bit aw_ready;
    longint aw_addr;
    int aw_len;
    bit w_valid;
    bit w_ready;
    logic [511:0] w_data;
    bit w_last;
    bit b_valid;
    bit b_ready;
    bit grant_valid;
    bit grant_ready;
    bit done_valid;
    bit done_ready;
    int done_kind;
    int done_region;
    int done_dest;
    bit ack_valid;
    bit ack_ready;
  } port_view;

  // ZONE TRUTH
  class zone_model;
    logic [15:0] base;

    // initial image, rebuilt after a core reset
    byte unsigned init_lines [REGIONS];
    byte unsigned init_length [LINES];    // by line id = first location
    byte unsigned init_count [LINES];

    // truth of the mapping side
    byte unsigned count [LINES];          // by line id
    int location [LINES];                 // line id -> location (region*128+slot), -1 gone
    int occupant [LINES];                 // location -> line id, -1 none
    int named [LINES];                    // location -> line id in the mapping table
    int forward [LINES];                  // location -> new location from a move map, -1 none
    byte unsigned length_at [LINES];      // location -> granules of the slot in the region's layout
    int lines_at [REGIONS];               // slots in the region's current layout

    // region state
    byte source_phase [REGIONS];
    byte dest_phase [REGIONS];
    int dest_of [REGIONS];
    int dest_sources [REGIONS];
    int error_beat [REGIONS];             // data beat returned with err, -1 none
    bit dest_durable [REGIONS];
    bit dest_header_error [REGIONS];      // the read of beat 0 at release returned err
    bit kept_header_error [REGIONS];      // the same for a kept source
    bit map_written [REGIONS];
    bit touched [REGIONS];
    bit header_dirty [REGIONS];
    bit acquired_in_pass [REGIONS];
    bit acquired_ever [REGIONS];          // since the last core reset
    bit built_in_pass [REGIONS];
    bit freed [REGIONS];
    int expected_live [REGIONS];          // live-count word the block must leave, -1 unknown
    string live_reason [REGIONS];
    int loaded_live [REGIONS];            // word written by the bench, -1 none or overwritten
    int open_regions [$];
    int moved_sources [$];                // MOVED seen, ack not yet scheduled
    int threshold;

    // memory: region*64+beat, unwritten beats read as the initial image
    logic [511:0] memory [int];
    logic [511:0] acquired_header [int];

    // scratch of the last parsed header and the last beat read for a line
    int header_start [129];
    logic [511:0] cached_beat;
    int cached_beat_index = -1;
    int cached_beat_region = -1;

    // counters of completions since the core reset
    int moved_total;
    int awaiting_ack;                     // sources MOVED and not yet acknowledged
    int most_awaiting_ack;
    int freed_total;
    int kept_total;

    function new(logic [15:0] zone_base);
      base = zone_base;
      threshold = 128;
      for (int r = 0; r < REGIONS; r++) begin
        init_lines[r] = 0;
        loaded_live[r] = -1;
        acquired_in_pass[r] = 0;
        built_in_pass[r] = 0;
        freed[r] = 0;
      end
    endfunction

    // LAYOUT GENERATION
    // Fills a region with lines of 1..max_length granules; live_percent of the granules are live
    // (count 1..max_count), the rest hold count 0.
    function void build_region(int r, int max_length, int live_low, int live_high, int max_count, int max_lines);
      int granule;
      int n;
      int total;
      int live;
      int target;
      int order [SLOTS];
      granule = FIRST_GRANULE;
      n = 0;
      while (n < max_lines) begin
        int length;
        length = random_range(1, max_length);
        if (granule + length > END_GRANULE)
          break;
        init_length[r * SLOTS + n] = byte'(length);
        init_count[r * SLOTS + n] = 0;
        granule += length;
        n++;
      end
      init_lines[r] = byte'(n);
      total = granule - FIRST_GRANULE;
      target = total * random_range(live_low, live_high) / 100;
      for (int s = 0; s < n; s++)
        order[s] = s;
      for (int s = n - 1; s > 0; s--) begin
        int j;
        int t;
        j = random_range(0, s);
        t = order[s];
        order[s] = order[j];
        order[j] = t;
      end
      live = 0;
      for (int k = 0; k < n; k++) begin
        int s;
        s = order[k];
        if (live + init_length[r * SLOTS + s] > target)
          continue;
        init_count[r * SLOTS + s] = byte'(random_range(1, max_count));
        live += init_length[r * SLOTS + s];
      end
    endfunction

    function void free_region(int r);
      init_lines[r] = 0;
    endfunction

    function int initial_live(int r);
      int live;
      live = 0;
      for (int s = 0; s < init_lines[r]; s++)
        if (init_count[r * SLOTS + s] != 0)
          live += init_length[r * SLOTS + s];
      return live;
    endfunction

    function int initial_granules(int r);
      int total;
      total = 0;
      for (int s = 0; s < init_lines[r]; s++)
        total += init_length[r * SLOTS + s];
      return total;
    endfunction

    // first granule of slot s in the initial layout
    function int initial_start(int r, int s);
      int granule;
      granule = FIRST_GRANULE;
      for (int k = 0; k < s; k++)
        granule += init_length[r * SLOTS + k];
      return granule;
    endfunction

    // EPOCH
    // Truth and memory go back to the initial image; used at the start and after every core reset.
    function void reset_epoch();
      memory.delete();
      acquired_header.delete();
      open_regions.delete();
      moved_sources.delete();
      for (int r = 0; r < REGIONS; r++) begin
        lines_at[r] = init_lines[r];
        source_phase[r] = PHASE_NONE;
        dest_phase[r] = PHASE_NONE;
        dest_of[r] = -1;
        dest_sources[r] = 0;
        error_beat[r] = -1;
        dest_durable[r] = 0;
        dest_header_error[r] = 0;
        kept_header_error[r] = 0;
        map_written[r] = 0;
        touched[r] = 0;
        header_dirty[r] = 0;
        acquired_in_pass[r] = 0;
        acquired_ever[r] = 0;
        built_in_pass[r] = 0;
        freed[r] = 0;
        expected_live[r] = -1;
      end
      for (int id = 0; id < LINES; id++) begin
        bit present;
        present = (id % SLOTS) < init_lines[id / SLOTS];
        count[id] = present ? init_count[id] : 8'd0;
        location[id] = present ? id : -1;
        occupant[id] = present ? id : -1;
        named[id] = present ? id : -1;
        forward[id] = -1;
        length_at[id] = present ? init_length[id] : 8'd0;
      end
      moved_total = 0;
      awaiting_ack = 0;
      most_awaiting_ack = 0;
      freed_total = 0;
      kept_total = 0;
    endfunction

    function void new_pass();
      for (int r = 0; r < REGIONS; r++) begin
        acquired_in_pass[r] = 0;
        built_in_pass[r] = 0;
      end
    endfunction

    // MEMORY
    function logic [511:0] initial_beat(int r, int b);
      logic [511:0] beat;
      int n;
      int granule;
      beat = '0;
      n = init_lines[r];
      granule = FIRST_GRANULE;
      if (b == 0) begin
        for (int s = 0; s < n; s++) begin
          beat[granule - FIRST_GRANULE] = 1'b1;
          granule += init_length[r * SLOTS + s];
        end
        beat[495:488] = 8'(n);
        beat[505:496] = 10'(granule);
      end else if (b <= 2) begin
        for (int s = (b - 1) * 64; s < b * 64 && s < n; s++)
          beat[8 * (s % 64) +: 8] = init_count[r * SLOTS + s];
      end else begin
        int low;
        int high;
        low = 8 * b;
        high = low + 8;
        for (int s = 0; s < n && granule < high; s++) begin
          int length;
          length = init_length[r * SLOTS + s];
          if (granule + length > low)
            for (int j = 0; j < length; j++)
              if (granule + j >= low && granule + j < high)
                beat[64 * (granule + j - low) +: 64] = granule_data(base, r * SLOTS + s, j);
          granule += length;
        end
      end
      return beat;
    endfunction

    function logic [511:0] read_beat(int r, int b);
      int key;
      key = r * 64 + b;
      if (memory.exists(key))
        return memory[key];
      return initial_beat(r, b);
    endfunction

    function void write_beat(int r, int b, logic [511:0] data);
      memory[r * 64 + b] = data;
    endfunction

    function byte unsigned header_count(int r, int s);
      logic [511:0] beat;
      beat = read_beat(r, 1 + s / 64);
      return beat[8 * (s % 64) +: 8];
    endfunction

    // Parses beat 0 of a region into header_start; returns the line count or -1.
    function int parse_header(int r, string what);
      logic [511:0] beat;
      int n;
      int first_free;
      cached_beat_region = -1;
      beat = read_beat(r, 0);
      n = 0;
      first_free = int'(beat[505:496]);
      if (beat[511:506] != 0 || first_free < FIRST_GRANULE || first_free > END_GRANULE) begin
        fail($sformatf("%s: region %0d beat 0 malformed (first free %0d, top bits %0h)", what, r, first_free, beat[511:506]));
        return -1;
      end
      for (int i = 0; i < 488; i++)
        if (beat[i]) begin
          if (n < SLOTS)
            header_start[n] = FIRST_GRANULE + i;
          n++;
        end
      if (n > SLOTS || n != int'(beat[495:488])) begin
        fail($sformatf("%s: region %0d holds %0d line starts but line count %0d", what, r, n, beat[495:488]));
        return -1;
      end
      header_start[n] = first_free;
      for (int s = 0; s < n; s++)
        if (header_start[s + 1] - header_start[s] < 1 || header_start[s + 1] - header_start[s] > 8) begin
          fail($sformatf("%s: region %0d slot %0d has length %0d", what, r, s, header_start[s + 1] - header_start[s]));
          return -1;
        end
      return n;
    endfunction

    // Compares slot s of region r (header already parsed) with line id.
    function bit check_line_data(int r, int s, int line, string what);
      int length;
      length = header_start[s + 1] - header_start[s];
      if (length != init_length[line]) begin
        fail($sformatf("%s: region %0d slot %0d has %0d granules, line %0d has %0d", what, r, s, length, line, init_length[line]));
        return 0;
      end
      for (int j = 0; j < length; j++) begin
        int granule;
        granule = header_start[s] + j;
        if (granule / 8 != cached_beat_index || r != cached_beat_region) begin
          cached_beat = read_beat(r, granule / 8);
          cached_beat_index = granule / 8;
          cached_beat_region = r;
        end
        if (cached_beat[64 * (granule % 8) +: 64] != granule_data(base, line, j)) begin
          fail($sformatf("%s: region %0d slot %0d granule %0d does not hold line %0d (%0d,%0d)", what, r, s, j, line, line / SLOTS, line % SLOTS));
          return 0;
        end
      end
      return 1;
    endfunction

    // OWNERSHIP VIEW OF THE MAPPING SIDE
    // An update accepted now is applied by the block.
    function bit counted_by_block(int r);
      return (source_phase[r] >= PHASE_OWNED && source_phase[r] <= PHASE_RELEASING) ||
             (dest_phase[r] >= PHASE_OWNED && dest_phase[r] <= PHASE_RELEASING);
    endfunction

    // The block owns the header from the acquire marker (or grant) until RELEASE_DONE.
    function bit header_locked(int r);
      return (source_phase[r] >= PHASE_OWNED && source_phase[r] <= PHASE_RELEASED) ||
             (dest_phase[r] >= PHASE_OWNED && dest_phase[r] <= PHASE_RELEASED);
    endfunction

    function bit may_name(int r);
      return source_phase[r] != PHASE_RELEASED && dest_phase[r] != PHASE_RELEASED;
    endfunction

    function bit may_look_up(int r);
      return !(source_phase[r] >= PHASE_RELEASING && source_phase[r] <= PHASE_DONE) &&
             !(dest_phase[r] >= PHASE_RELEASING);
    endfunction

    function void open_add(int r);
      open_regions.push_back(r);
    endfunction

    function void open_remove(int r);
      for (int i = 0; i < open_regions.size(); i++)
        if (open_regions[i] == r) begin
          open_regions.delete(i);
          return;
        end
    endfunction

    // COUNT UPDATES
    // The line is the one the mapping table named when the update was offered.
    function void apply_update(int where, int line, bit decrement, bit by_block);
      int r;
      r = where / SLOTS;
      if (decrement) begin
        if (count[line] == 0)
          fail($sformatf("bench: decrement of a zero count at %0d:%0d", r, where % SLOTS));
        count[line] = count[line] - 1;
      end else begin
        if (count[line] == 255)
          fail($sformatf("bench: increment past 255 at %0d:%0d", r, where % SLOTS));
        count[line] = count[line] + 1;
      end
      if (by_block)
        return;
      if (header_locked(r))
        fail($sformatf("mapping model writes the header of region %0d that the block owns", r));
      if (occupant[where] != line)
        fail($sformatf("bench: mapping table and DRAM disagree at %0d:%0d", r, where % SLOTS));
      begin
        logic [511:0] beat;
        int s;
        s = where % SLOTS;
        beat = read_beat(r, 1 + s / 64);
        beat[8 * (s % 64) +: 8] = count[line];
        write_beat(r, 1 + s / 64, beat);
        header_dirty[r] = 1;
      end
    endfunction

    // OWNERSHIP MESSAGES
    function void on_acquire(int r);
      if (source_phase[r] != PHASE_NONE || dest_phase[r] != PHASE_NONE) begin
        fail($sformatf("ACQUIRE(%0d) for a region that is already open", r));
        return;
      end
      if (acquired_in_pass[r])
        fail($sformatf("region %0d acquired twice in one zone pass", r));
      if (built_in_pass[r])
        fail($sformatf("region %0d built as a destination in this pass is acquired", r));
      if (freed[r])
        fail($sformatf("freed region %0d acquired again", r));
      if (loaded_live[r] >= 0 && (loaded_live[r][8:0] == 0 || loaded_live[r][8:0] >= threshold || loaded_live[r][15]))
        fail($sformatf("region %0d with live word %0h is not a candidate at threshold %0d", r, loaded_live[r], threshold));
      if (expected_live[r] >= 0 && (expected_live[r][8:0] == 0 || expected_live[r][15]))
        fail($sformatf("ACQUIRE(%0d) of a region whose live-count word is %04h (%s)", r, expected_live[r], live_reason[r]));
      source_phase[r] = PHASE_ASKED;
      acquired_in_pass[r] = 1;
      acquired_ever[r] = 1;
      touched[r] = 1;
      loaded_live[r] = -1;
      open_add(r);
    endfunction

    function void on_acquire_marker(int r);
      if (source_phase[r] != PHASE_ASKED) begin
        fail($sformatf("bench: acquire marker for region %0d in phase %0d", r, source_phase[r]));
        return;
      end
      source_phase[r] = PHASE_OWNED;
    endfunction

    function void on_release(int r);
      if (source_phase[r] == PHASE_ACKED) begin
        source_phase[r] = PHASE_RELEASING;
        return;
      end
      if (dest_phase[r] == PHASE_OWNED) begin
        for (int s = 0; s < REGIONS; s++)
          if (dest_of[s] == r && source_phase[s] != PHASE_NONE && source_phase[s] < PHASE_RELEASING)
            fail($sformatf("RELEASE of destination %0d while its source %0d is in phase %0d", r, s, source_phase[s]));
        dest_phase[r] = PHASE_RELEASING;
        return;
      end
      fail($sformatf("RELEASE(%0d) for a region that is not an acknowledged source or an open destination (source phase %0d, destination phase %0d)",
                     r, source_phase[r], dest_phase[r]));
    endfunction

    function void on_release_marker(int r);
      if (source_phase[r] == PHASE_RELEASING)
        source_phase[r] = PHASE_RELEASED;
      else if (dest_phase[r] == PHASE_RELEASING)
        dest_phase[r] = PHASE_RELEASED;
      else
        fail($sformatf("bench: release marker for region %0d in no release", r));
      open_remove(r);
    endfunction

    function void on_release_done(int r);
      if (source_phase[r] == PHASE_RELEASED) begin
        source_phase[r] = PHASE_DONE;
        if (error_beat[r] >= 0)
          check_kept_header(r);
        return;
      end
      if (dest_phase[r] == PHASE_RELEASED) begin
        check_dest_header(r);
        dest_phase[r] = PHASE_NONE;
        built_in_pass[r] = 1;
        for (int s = 0; s < REGIONS; s++)
          if (dest_of[s] == r && source_phase[s] == PHASE_NONE)
            dest_of[s] = -1;
        return;
      end
      fail($sformatf("RELEASE_DONE(%0d) before its release marker (source phase %0d, destination phase %0d)",
                     r, source_phase[r], dest_phase[r]));
    endfunction

    // ENGINE
    function bit can_grant(int r);
      return source_phase[r] == PHASE_NONE && dest_phase[r] == PHASE_NONE && lines_at[r] == 0;
    endfunction

    function void on_grant(int r);
      if (!can_grant(r))
        fail($sformatf("bench: grant of region %0d that is not free", r));
      dest_phase[r] = PHASE_OWNED;
      dest_durable[r] = 0;
      dest_header_error[r] = 0;
      dest_sources[r] = 0;
      touched[r] = 1;
      freed[r] = 0;
      loaded_live[r] = -1;
      expected_live[r] = -1;
      open_add(r);
    endfunction

    // first slot whose granules touch beat b in the source's layout
    function int first_affected_slot(int r, int b);
      int granule;
      granule = FIRST_GRANULE;
      for (int s = 0; s < lines_at[r]; s++) begin
        int length;
        length = length_at[r * SLOTS + s];
        if ((granule + length - 1) / 8 >= b)
          return s;
        granule += length;
      end
      return lines_at[r];
    endfunction

    function void on_moved(int r, int d);
      logic [511:0] map_low;
      logic [511:0] map_high;
      int moved_lines;
      int last_slot;
      int dest_lines;
      int boundary;
      moved_total++;
      if (source_phase[r] != PHASE_OWNED) begin
        fail($sformatf("MOVED(%0d) for a source in phase %0d", r, source_phase[r]));
        return;
      end
      map_low = read_beat(r, 1);
      map_high = read_beat(r, 2);
      moved_lines = 0;
      for (int s = 0; s < SLOTS; s++) begin
        logic [7:0] entry;
        entry = s < 64 ? map_low[8 * s +: 8] : map_high[8 * (s - 64) +: 8];
        if (entry[7])
          moved_lines++;
        else if (entry != 0)
          fail($sformatf("move map of %0d slot %0d holds %02h, neither a redirect nor 0", r, s, entry));
        if (s >= lines_at[r] && entry != 0)
          fail($sformatf("move map of %0d names unused slot %0d", r, s));
      end
      dest_lines = 0;
      if (dest_phase[d] != PHASE_OWNED)
        fail($sformatf("MOVED(%0d) names destination %0d that is not open (phase %0d)", r, d, dest_phase[d]));
      if (moved_lines > 0) begin
        if (!map_written[r])
          fail($sformatf("MOVED(%0d) before its move map was written", r));
        if (!dest_durable[d])
          fail($sformatf("MOVED(%0d) before destination %0d is durable", r, d));
        dest_lines = parse_header(d, "destination");
      end
      boundary = error_beat[r] >= 0 ? first_affected_slot(r, error_beat[r]) : lines_at[r];
      last_slot = -1;
      for (int s = 0; s < lines_at[r]; s++) begin
        logic [7:0] entry;
        int where;
        int line;
        where = r * SLOTS + s;
        line = occupant[where];
        entry = s < 64 ? map_low[8 * s +: 8] : map_high[8 * (s - 64) +: 8];
        if (entry[7]) begin
          int slot;
          slot = int'(entry[6:0]);
          if (s >= boundary)
            fail($sformatf("line %0d:%0d at or after the read error (slot %0d) was moved", r, s, boundary));
          if (slot >= dest_lines) begin
            fail($sformatf("move map of %0d slot %0d names %0d:%0d beyond its %0d lines", r, s, d, slot, dest_lines));
            continue;
          end
          if (slot <= last_slot)
            fail($sformatf("move map of %0d is not in slot order at slot %0d", r, s));
          last_slot = slot;
          if (occupant[d * SLOTS + slot] >= 0) begin
            fail($sformatf("destination %0d slot %0d given twice", d, slot));
            continue;
          end
          void'(check_line_data(d, slot, line, "moved line"));
          occupant[d * SLOTS + slot] = line;
          length_at[d * SLOTS + slot] = init_length[line];
          location[line] = d * SLOTS + slot;
          forward[where] = d * SLOTS + slot;
        end else if (count[line] != 0 && s < boundary) begin
          fail($sformatf("live line %0d:%0d (count %0d) was not moved", r, s, count[line]));
        end
      end
      if (dest_phase[d] == PHASE_OWNED) begin
        dest_of[r] = d;
        dest_sources[d]++;
        if (dest_lines > lines_at[d])
          lines_at[d] = dest_lines;
      end
      source_phase[r] = PHASE_MOVED;
      expected_live[r] = error_beat[r] >= 0 ? -1 : 0;
      live_reason[r] = "moved source";
      moved_sources.push_back(r);
      awaiting_ack++;
      if (awaiting_ack > most_awaiting_ack)
        most_awaiting_ack = awaiting_ack;
    endfunction

    // The mapping table takes the moves when the acknowledge is accepted.
    function void on_ack(int r);
      if (source_phase[r] != PHASE_MOVED) begin
        fail($sformatf("bench: cmp_ack(%0d) in phase %0d", r, source_phase[r]));
        return;
      end
      source_phase[r] = PHASE_ACKED;
      awaiting_ack--;
      for (int s = 0; s < lines_at[r]; s++) begin
        int where;
        int line;
        where = r * SLOTS + s;
        line = occupant[where];
        if (forward[where] >= 0) begin
          named[where] = -1;
          named[forward[where]] = line;
        end else if (error_beat[r] < 0) begin
          named[where] = -1;
        end
      end
    endfunction

    function void on_freed(int r);
      freed_total++;
      if (source_phase[r] != PHASE_DONE) begin
        fail($sformatf("FREED(%0d) in phase %0d", r, source_phase[r]));
        return;
      end
      if (error_beat[r] >= 0)
        fail($sformatf("FREED(%0d) after a read error on beat %0d, KEPT expected", r, error_beat[r]));
      for (int s = 0; s < lines_at[r]; s++) begin
        int where;
        int line;
        where = r * SLOTS + s;
        line = occupant[where];
        if (forward[where] < 0 && line >= 0) begin
          if (count[line] != 0)
            fail($sformatf("live line %0d:%0d lost at FREED", r, s));
          location[line] = -1;
        end
        occupant[where] = -1;
        named[where] = -1;
        forward[where] = -1;
      end
      lines_at[r] = 0;
      source_phase[r] = PHASE_NONE;
      freed[r] = 1;
      acquired_header.delete(r);
      map_written[r] = 0;
      header_dirty[r] = 0;
    endfunction

    function void on_kept(int r);
      kept_total++;
      if (source_phase[r] != PHASE_DONE) begin
        fail($sformatf("KEPT(%0d) in phase %0d", r, source_phase[r]));
        return;
      end
      if (error_beat[r] < 0)
        fail($sformatf("KEPT(%0d) without a read error", r));
      for (int s = 0; s < lines_at[r]; s++) begin
        int where;
        where = r * SLOTS + s;
        if (forward[where] >= 0)
          occupant[where] = -1;
        forward[where] = -1;
      end
      source_phase[r] = PHASE_NONE;
      error_beat[r] = -1;
      kept_header_error[r] = 0;
      map_written[r] = 0;
      acquired_header.delete(r);
    endfunction

    function void on_done(int kind, int r, int d);
      case (kind)
        0: on_moved(r, d);
        1: on_freed(r);
        2: on_kept(r);
        default: fail($sformatf("cmp_done kind %0d", kind));
      endcase
    endfunction

    // HEADER CHECKS AT RELEASE_DONE
    // Without its beat 0 a kept source counts one granule for each live kept line.
    function void check_kept_header(int r);
      int live;
      int live_lines;
      live = 0;
      live_lines = 0;
      for (int s = 0; s < SLOTS; s++) begin
        int where;
        int line;
        byte unsigned expected;
        where = r * SLOTS + s;
        line = occupant[where];
        expected = 0;
        if (s < lines_at[r] && line >= 0 && forward[where] < 0) begin
          expected = count[line];
          if (count[line] != 0) begin
            live += init_length[line];
            live_lines++;
          end
        end
        if (header_count(r, s) != expected)
          fail($sformatf("kept source %0d slot %0d count %0d, expected %0d", r, s, header_count(r, s), expected));
      end
      if (read_beat(r, 0) != initial_beat_of(r))
        fail($sformatf("kept source %0d beat 0 changed", r));
      expected_live[r] = LIVE_FLAG | (kept_header_error[r] ? live_lines : live);
      live_reason[r] = kept_header_error[r] ? $sformatf("kept source, read error on beat %0d and on beat 0 at release", error_beat[r])
                                            : $sformatf("kept source, read error on beat %0d", error_beat[r]);
    endfunction

    // beat 0 of a kept source is the one it was acquired with
    function logic [511:0] initial_beat_of(int r);
      if (acquired_header.exists(r))
        return acquired_header[r];
      return initial_beat(r, 0);
    endfunction

    function void check_dest_header(int r);
      int n;
      int live;
      int packed_granules;
      n = parse_header(r, "released destination");
      if (n < 0)
        return;
      live = 0;
      packed_granules = header_start[n] - FIRST_GRANULE;
      for (int s = 0; s < SLOTS; s++) begin
        int line;
        byte unsigned expected;
        line = s < n ? occupant[r * SLOTS + s] : -1;
        expected = line >= 0 ? count[line] : 8'd0;
        if (s < n && line < 0)
          fail($sformatf("destination %0d slot %0d holds a line that no move map names", r, s));
        if (line >= 0 && count[line] != 0)
          live += init_length[line];
        if (header_count(r, s) != expected)
          fail($sformatf("destination %0d slot %0d count %0d, expected %0d", r, s, header_count(r, s), expected));
      end
      lines_at[r] = n;
      expected_live[r] = LIVE_FLAG | (dest_header_error[r] ? packed_granules : live);
      live_reason[r] = dest_header_error[r] ? "destination, header read error" : "destination recount";
    endfunction

    // DRAM ACCESS RULES FOR THE BLOCK
    function void check_block_read(int r, int first, int length);
      if (first + length > 64)
        fail($sformatf("read burst of region %0d beats %0d..%0d leaves the region", r, first, first + length - 1));
      if (dest_phase[r] >= PHASE_OWNED && dest_phase[r] <= PHASE_RELEASED)
        return;
      if (source_phase[r] >= PHASE_OWNED && source_phase[r] <= PHASE_RELEASED) begin
        if (first == 0 && !acquired_header.exists(r))
          acquired_header[r] = read_beat(r, 0);
        return;
      end
      fail($sformatf("read of region %0d beats %0d..%0d that the block does not own (source phase %0d, destination phase %0d)",
                     r, first, first + length - 1, source_phase[r], dest_phase[r]));
    endfunction

    function void block_write(int r, int b, logic [511:0] data);
      if (dest_phase[r] >= PHASE_OWNED && dest_phase[r] <= PHASE_RELEASED) begin
        write_beat(r, b, data);
        if (b == 0)
          dest_durable[r] = 1;
        return;
      end
      if (source_phase[r] >= PHASE_OWNED && source_phase[r] <= PHASE_RELEASED && (b == 1 || b == 2)) begin
        write_beat(r, b, data);
        map_written[r] = 1;
        return;
      end
      fail($sformatf("write of region %0d beat %0d that the block may not write (source phase %0d, destination phase %0d)",
                     r, b, source_phase[r], dest_phase[r]));
    endfunction

    // LOOKUP EXPECTATION
    // 2: must hit at forward location, 1: may hit (checked by data), 0: must miss
    function int lookup_rule(int where, output int target);
      int r;
      r = where / SLOTS;
      target = forward[where];
      if (source_phase[r] >= PHASE_MOVED && source_phase[r] <= PHASE_RELEASED)
        return target >= 0 ? 2 : 0;
      if (source_phase[r] == PHASE_ASKED || source_phase[r] == PHASE_OWNED)
        return 1;
      return 0;
    endfunction

    function void check_hit_data(int where, int r2, int s2);
      int line;
      int n;
      line = occupant[where];
      if (line < 0) begin
        fail($sformatf("lookup of empty location %0d:%0d hit %0d:%0d", where / SLOTS, where % SLOTS, r2, s2));
        return;
      end
      if (!dest_durable[r2] || dest_phase[r2] == PHASE_NONE) begin
        fail($sformatf("lookup of %0d:%0d hit %0d:%0d, which is not a durable destination", where / SLOTS, where % SLOTS, r2, s2));
        return;
      end
      n = parse_header(r2, "lookup target");
      if (s2 >= n) begin
        fail($sformatf("lookup of %0d:%0d hit %0d:%0d beyond its %0d lines", where / SLOTS, where % SLOTS, r2, s2, n));
        return;
      end
      void'(check_line_data(r2, s2, line, "lookup target"));
    endfunction

    // END OF RUN
    function void final_check();
      int checked;
      checked = 0;
      for (int r = 0; r < REGIONS; r++) begin
        int n;
        if (source_phase[r] != PHASE_NONE || dest_phase[r] != PHASE_NONE)
          fail($sformatf("region %0d still open at the end (source phase %0d, destination phase %0d)", r, source_phase[r], dest_phase[r]));
        if (!(touched[r] || header_dirty[r]) || lines_at[r] == 0)
          continue;
        n = parse_header(r, "final");
        if (n != lines_at[r]) begin
          fail($sformatf("final: region %0d holds %0d lines, expected %0d", r, n, lines_at[r]));
          continue;
        end
        for (int s = 0; s < n; s++) begin
          int line;
          line = occupant[r * SLOTS + s];
          if (line >= 0) begin
            // only the block writes line data, and only in regions it owned
            if (touched[r])
              void'(check_line_data(r, s, line, "final"));
            if (header_count(r, s) != count[line])
              fail($sformatf("final: region %0d slot %0d count %0d, expected %0d", r, s, header_count(r, s), count[line]));
          end else if (header_count(r, s) != 0) begin
            fail($sformatf("final: region %0d slot %0d holds no line but count %0d", r, s, header_count(r, s)));
          end
        end
        checked++;
      end
      for (int id = 0; id < LINES; id++)
        if (count[id] != 0 && (location[id] < 0 || occupant[location[id]] != id))
          fail($sformatf("final: live line %0d (%0d:%0d) has no location", id, id / SLOTS, id % SLOTS));
      $display("final check: %0d regions compared with the truth", checked);
    endfunction

  endclass

  // ZONE SETUP
  class zone_builder;
    int region_order [REGIONS];
    int order_next;
    int candidates [$];

    function void shuffle_regions();
      for (int r = 0; r < REGIONS; r++)
        region_order[r] = r;
      for (int r = REGIONS - 1; r > 0; r--) begin
        int j;
        int t;
        j = random_range(0, r);
        t = region_order[r];
        region_order[r] = region_order[j];
        region_order[j] = t;
      end
      order_next = 0;
    endfunction

    function int take_region(bit parity_wanted, int parity);
      for (int i = order_next; i < REGIONS; i++)
        if (!parity_wanted || region_order[i] % 2 == parity) begin
          int r;
          int t;
          r = region_order[i];
          t = region_order[order_next];
          region_order[order_next] = r;
          region_order[i] = t;
          order_next++;
          return r;
        end
      $fatal(1, "no region left");
      return 0;
    endfunction

    // Sets counts so that exactly target granules are live.
    function bit set_live_exact(zone_model z, int r, int target, int max_count);
      int n;
      n = z.init_lines[r];
      for (int attempt = 0; attempt < 40; attempt++) begin
        int sum;
        sum = 0;
        for (int s = 0; s < n; s++)
          z.init_count[r * SLOTS + s] = 0;
        for (int k = 0; k < 6 * n && sum < target; k++) begin
          int s;
          s = random_range(0, n - 1);
          if (z.init_count[r * SLOTS + s] == 0 && sum + z.init_length[r * SLOTS + s] <= target) begin
            z.init_count[r * SLOTS + s] = byte'(random_range(1, max_count));
            sum += z.init_length[r * SLOTS + s];
          end
        end
        if (sum == target)
          return 1;
      end
      return 0;
    endfunction

    // Every region holds lines and a few are free for grants; candidates are drawn by the test.
    function zone_model make_zone(logic [15:0] base, int free_regions);
      zone_model z;
      z = new(base);
      shuffle_regions();
      for (int r = 0; r < REGIONS; r++)
        z.build_region(r, 8, 60, 100, 6, SLOTS);
      for (int i = 0; i < free_regions; i++)
        z.free_region(take_region(0, 0));
      return z;
    endfunction

    // region with live granules in [live_low, live_high] percent of its layout, below limit
    function int add_candidate(zone_model z, int max_length, int live_low, int live_high, int max_count,
                               int max_lines, int limit, bit parity_wanted, int parity);
      int r;
      r = take_region(parity_wanted, parity);
      for (int attempt = 0; attempt < 50; attempt++) begin
        int live;
        z.build_region(r, max_length, live_low, live_high, max_count, max_lines);
        live = z.initial_live(r);
        if (live > 0 && live < limit)
          break;
      end
      candidates.push_back(r);
      return r;
    endfunction

    // the same as add_candidate, at a region number the test chooses
    function void add_candidate_at(zone_model z, int r, int max_length, int live_low, int live_high, int max_count,
                                   int max_lines, int limit);
      for (int attempt = 0; attempt < 50; attempt++) begin
        int live;
        z.build_region(r, max_length, live_low, live_high, max_count, max_lines);
        live = z.initial_live(r);
        if (live > 0 && live < limit)
          break;
      end
      candidates.push_back(r);
    endfunction

  endclass

  // REGISTER RESULTS
  class register_check;
    static function void result(bit completed, logic [31:0] data, bit write, logic [15:0] address, bit compare,
                                logic [31:0] expected, string what);
      if (!completed)
        fail($sformatf("%s of %04h cut by a reset", write ? "write" : "read", address));
      else if (compare && data !== expected)
        fail($sformatf("%s: register %04h reads %08h, expected %08h", what, address, data, expected));
    endfunction
  endclass

endpackage
