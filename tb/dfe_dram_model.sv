package dfe_dram_model_pkg;
  import dfe_ref_model::*;

  class dram_model;
    zone_model zones [$];

    // settings
    int read_latency = 24;
    int write_latency = 12;
    int ar_ready_rate = 1000;
    int aw_ready_rate = 1000;
    int w_ready_rate = 1000;
    int max_read_beats = 256;
    int error_plan [int];          // zone index*4096+region -> data beat returned with err
    int error_rate = 0;            // per mille of source data beats
    int header_error_plan [int];   // zone index*4096+region -> header beat flagged with err, data intact
    int dest_header_errors = 0;    // destination header reads at release to fail
    int kept_header_errors = 0;    // kept-source header reads at release to fail
    int write_error_rate = 0;      // per mille of write responses, the data is kept

    // outputs
    bit ar_ready;
    bit r_valid;
    logic [511:0] r_data;
    bit r_err;
    bit r_last;
    bit aw_ready;
    bit w_ready;
    bit b_valid;
    bit b_err;
    longint write_errors;

    // statistics
    longint source_beats;
    longint dest_beats;            // beats read from a region while it is a destination
    longint read_errors;
    longint write_bursts;

    typedef struct {
      int zone;
      int region;
      int beat;
      bit last;
      longint due;
    } read_beat_t;

    typedef struct {
      int zone;
      int region;
      int beat;
      int length;
    } write_burst_t;

    read_beat_t reads [$];
    write_burst_t writes [$];
    logic [511:0] write_data [$];
    bit write_last [$];
    longint responses [$];
    int write_index;
    int presented_zone;
    int presented_region;
    int presented_beat;

    function void reset();
      reads.delete();
      writes.delete();
      write_data.delete();
      write_last.delete();
      responses.delete();
      write_index = 0;
      ar_ready = 0;
      r_valid = 0;
      r_err = 0;
      r_last = 0;
      aw_ready = 0;
      w_ready = 0;
      b_valid = 0;
    endfunction

    function new();
      reset();
      source_beats = 0;
      dest_beats = 0;
      read_errors = 0;
      write_errors = 0;
      write_bursts = 0;
    endfunction

    // zone of a beat address, -1 outside every zone
    function int zone_of(longint address);
      for (int i = 0; i < zones.size(); i++)
        if (zones[i].base == address[33:18])
          return i;
      return -1;
    endfunction

    function void observe(port_view view);
      // read address
      if (view.ar_valid && view.ar_ready) begin
        int z;
        int region;
        int first;
        z = zone_of(view.ar_addr);
        region = int'(view.ar_addr[17:6]);
        first = int'(view.ar_addr[5:0]);
        if (z < 0) begin
          fail($sformatf("read address %09h outside the zone", view.ar_addr));
        end else begin
          zones[z].check_block_read(region, first, view.ar_len + 1);
          for (int i = 0; i <= view.ar_len && first + i < 64; i++) begin
            read_beat_t item;
            item.zone = z;
            item.region = region;
            item.beat = first + i;
            item.last = i == view.ar_len;
            item.due = now + read_latency + i;
            reads.push_back(item);
          end
        end
      end

      // read data
      if (view.r_valid && view.r_ready) begin
        zone_model zone;
        zone = zones[presented_zone];
        if (zone.source_phase[presented_region] != PHASE_NONE)
          source_beats++;
        if (zone.dest_phase[presented_region] != PHASE_NONE)
          dest_beats++;
        if (r_err) begin
          read_errors++;
          if (zone.dest_phase[presented_region] != PHASE_NONE)
            zone.dest_header_error[presented_region] = 1;
          else if (zone.source_phase[presented_region] == PHASE_RELEASED)
            zone.kept_header_error[presented_region] = 1;
          else if (zone.error_beat[presented_region] < 0)
            zone.error_beat[presented_region] = presented_beat;
        end
        void'(reads.pop_front());
        r_valid = 0;
      end

      // write address and data
      if (view.aw_valid && view.aw_ready) begin
        write_burst_t item;
        item.zone = zone_of(view.aw_addr);
        item.region = int'(view.aw_addr[17:6]);
        item.beat = int'(view.aw_addr[5:0]);
        item.length = view.aw_len + 1;
        if (item.zone < 0)
          fail($sformatf("write address %09h outside the zone", view.aw_addr));
        if (item.beat + item.length > 64)
          fail($sformatf("write burst of region %0d beats %0d..%0d leaves the region", item.region, item.beat, item.beat + item.length - 1));
        writes.push_back(item);
      end
      if (view.w_valid && view.w_ready) begin
        write_data.push_back(view.w_data);
        write_last.push_back(view.w_last);
      end
      while (writes.size() > 0 && write_data.size() > 0) begin
        write_burst_t item;
        bit last;
        logic [511:0] data;
        item = writes[0];
        data = write_data.pop_front();
        last = write_last.pop_front();
        if (item.zone >= 0 && item.beat + write_index < 64)
          zones[item.zone].block_write(item.region, item.beat + write_index, data);
        if (last != (write_index == item.length - 1))
          fail($sformatf("dram_w_last %0d on beat %0d of a burst of %0d", last, write_index, item.length));
        write_index++;
        if (write_index == item.length) begin
          void'(writes.pop_front());
          write_index = 0;
          responses.push_back(now + write_latency);
          write_bursts++;
        end
      end

      // write response
      if (view.b_valid && view.b_ready) begin
        void'(responses.pop_front());
        if (b_err)
          write_errors++;
        b_valid = 0;
      end
    endfunction

    function void drive();
      ar_ready = chance(ar_ready_rate) && reads.size() < max_read_beats;
      aw_ready = chance(aw_ready_rate);
      w_ready = chance(w_ready_rate);

      if (!r_valid && reads.size() > 0 && reads[0].due <= now) begin
        read_beat_t item;
        zone_model zone;
        int key;
        item = reads[0];
        zone = zones[item.zone];
        key = item.zone * REGIONS + item.region;
        presented_zone = item.zone;
        presented_region = item.region;
        presented_beat = item.beat;
        r_valid = 1;
        r_last = item.last;
        r_err = 0;
        if (item.beat >= 3 && zone.source_phase[item.region] != PHASE_NONE) begin
          if (error_plan.exists(key) && error_plan[key] == item.beat) begin
            r_err = 1;
            error_plan.delete(key);
          end else if (chance(error_rate)) begin
            r_err = 1;
          end
        end
        if (item.beat < 3 && zone.source_phase[item.region] == PHASE_OWNED &&
            header_error_plan.exists(key) && header_error_plan[key] == item.beat) begin
          r_err = 1;
          header_error_plan.delete(key);
        end
        if (item.beat == 0 && zone.dest_phase[item.region] == PHASE_RELEASED && dest_header_errors > 0) begin
          r_err = 1;
          dest_header_errors--;
        end
        if (item.beat == 0 && zone.source_phase[item.region] == PHASE_RELEASED && kept_header_errors > 0) begin
          r_err = 1;
          kept_header_errors--;
        end
        // a data beat with err carries garbage; header beats keep their data so the kept counts are defined
        if (r_err && item.beat >= 3) begin
          for (int i = 0; i < 16; i++)
            r_data[32 * i +: 32] = random32();
        end else begin
          r_data = zone.read_beat(item.region, item.beat);
        end
      end

      if (!b_valid && responses.size() > 0 && responses[0] <= now) begin
        b_valid = 1;
        b_err = chance(write_error_rate);
      end
    endfunction

  endclass

endpackage
