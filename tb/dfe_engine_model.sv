package dfe_engine_model_pkg;
  import dfe_ref_model::*;

  class engine_model;
    zone_model zone;

    // settings (per mille)
    int grant_rate = 1000;
    int done_ready_rate = 1000;
    bit grant_late = 0;          // offer a grant only after cmp_grant_ready has been seen

    // outputs
    bit grant_valid;
    int grant_region;
    bit done_ready;

    int pool [$];
    longint grants;
    bit ready_seen;

    function new(zone_model z);
      zone = z;
      grants = 0;
      reset();
    endfunction

    // free regions of the zone go back to the pool
    function void reset();
      pool.delete();
      for (int r = 0; r < REGIONS; r++)
        if (zone.can_grant(r))
          pool.push_back(r);
      grant_valid = 0;
      done_ready = 0;
      ready_seen = 0;
    endfunction

    function void observe(port_view view);
      ready_seen = view.grant_ready;
      if (grant_valid && view.grant_ready) begin
        zone.on_grant(grant_region);
        grant_valid = 0;
        grants++;
      end
      if (view.done_valid && view.done_ready) begin
        zone.on_done(view.done_kind, view.done_region, view.done_dest);
        if (view.done_kind == 1 && zone.can_grant(view.done_region))
          pool.push_back(view.done_region);
      end
    endfunction

    function void drive();
      done_ready = chance(done_ready_rate);
      if (!grant_valid && pool.size() > 0 && (ready_seen || !grant_late) && chance(grant_rate)) begin
        int index;
        index = random_range(0, pool.size() - 1);
        if (zone.can_grant(pool[index])) begin
          grant_valid = 1;
          grant_region = pool[index];
        end
        pool.delete(index);
      end
    endfunction

  endclass

endpackage
