package dfe_engine_model_pkg;
  import dfe_ref_model::*;

  class engine_model;
    zone_model zone;

    // settings (per mille)
    int grant_rate = 1000;
    int done_ready_rate = 1000;
    bit grant_late = 0;          // offer a grant only after cmp_grant_ready has been seen
    int moved_hold = 0;          // > 0: cmp_done_ready stays low this long for each MOVED

    // outputs
    bit grant_valid;
    int grant_region;
    bit done_ready;

    int pool [$];
    longint grants;
    bit ready_seen;
    bit done_waiting;            // a completion was offered and not taken at the last edge
    longint hold_until;
    int held_region [$];         // held MOVED completions, for the test to answer early
    longint held_since [$];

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
      done_waiting = 0;
      hold_until = -1;
      held_region.delete();
      held_since.delete();
    endfunction

    function void observe(port_view view);
      ready_seen = view.grant_ready;
      done_waiting = view.done_valid && !view.done_ready;
      if (done_waiting && moved_hold > 0 && hold_until < 0 && view.done_kind == 0) begin
        held_region.push_back(view.done_region);
        held_since.push_back(now);
        hold_until = now + moved_hold;
      end
      if (view.done_valid && view.done_ready)
        hold_until = -1;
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
      // While MOVED completions are held, ready rises only for one already seen waiting.
      if (moved_hold > 0)
        done_ready = done_ready && done_waiting && now >= hold_until;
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
