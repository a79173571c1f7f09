# Sourced by the patch stage on the strip outline with PATCH_ROUTE=scratch, before any net is changed: it reads the flow's own clock
# arrivals on the routed database's extracted wires. It runs at the top level of
# the patch stage, so its variables take a clock_ prefix where the stage uses the plain name (before).

# PORT REGISTERS' CLOCK SPREAD
# Sign-off holds the clk_core port registers within 50 ps of the mean clock arrival at every corner. The
# strip outline had 4 of 1,421 up to 54.7 ps after it at SS (signoff-strip-1, strip-8). The flow's measure
# reads 55.4 ps there; all 114 port registers over 48 ps hang on 12 leaves of one branch buffer in the
# lookup's west part, clkbuf_7_43__f_clk_core_regs (BUFx12 SLVT, 24 leaves and a dummy load, 50 fF), whose
# leaves arrive 2 to 23 ps after its output, the latest 35 um north of it.
#
# Earlier rounds moved each late register's clock pin to an earlier leaf (patch-3, patch-5, patch-6). Moves
# up to 40 um broke the clock-pin slew limit at TT (79.6 ps against 60 on 4 pins, signoff-strip-3), and
# within 20 um 114 of 176 late registers found no leaf (first start of this round). So the branch buffers
# above the late registers' leaves are upsized instead: a master change keeps every net's extracted wires
# in this session, so the effect reads directly (BUFx16f took the latest register 8.7 ps earlier, BUFx24
# 7.5 ps), and only the two nets of each resized buffer are routed again. After the scratch route the
# latest register read 58.8 ps, not the 48.0 ps estimated here: the rebuilt buffer's output net detoured
# around the held wires (patch-8).
set clock_late 48
set clock_masters {BUFx16f BUFx24}

proc patch_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc patch_clock_latest {} {
  lassign [::clock_arrival::measure clk_core] name port_pins means
  set mean [expr {[dict get $means slow] * 1e12}]
  set late {}
  dict for {pin corners} $port_pins {
    if {[dict exists $corners slow]} {
      dict set late [get_full_name $pin] [expr {[dict get $corners slow] * 1e12 - $mean}]
    }
  }
  return $late
}
# Port registers over the threshold, by the branch buffer (the driver of their leaf buffer's input).
set offsets [patch_clock_latest]
set branches {}
set unbranched 0
dict for {name offset} $offsets {
  if {$offset <= $clock_late} {
    continue
  }
  set pin [get_pins $name]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set leaf [patch_clock_driver [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
  set branch NULL
  if {$leaf ne "NULL" && [string match BUF* [[$leaf getMaster] getName]]} {
    set branch [patch_clock_driver [[$leaf findITerm A] getNet]]
  }
  if {$branch eq "NULL" || ![string match BUF* [[$branch getMaster] getName]]} {
    incr unbranched
    puts [format "PATCH: port register %s %.1f ps after the mean at SS has no branch buffer above its leaf" $name $offset]
    continue
  }
  dict lappend branches [$branch getName] $name
}
proc patch_clock_worst {names} {
  set offsets [patch_clock_latest]
  set worst -1e9
  foreach name $names {
    set worst [expr {max($worst, [dict get $offsets $name])}]
  }
  return $worst
}
set clock_resized 0
set clock_rebuilt {}
dict for {branch names} $branches {
  set inst [$block findInst $branch]
  set master [[$inst getMaster] getName]
  regexp {_ASAP7_75t_(\w+)$} $master -> flavor
  set best $master
  set best_worst [patch_clock_worst $names]
  set clock_before $best_worst
  foreach size $clock_masters {
    set candidate ${size}_ASAP7_75t_$flavor
    replace_cell $branch $candidate
    set worst [patch_clock_worst $names]
    if {$worst < $best_worst} {
      set best $candidate
      set best_worst $worst
    }
  }
  replace_cell $branch $best
  if {$best ne $master} {
    incr clock_resized
    lappend clock_rebuilt $branch
  }
  puts [format "PATCH: branch %s (%d late port registers) from %s to %s: latest %.1f ps after the mean at SS, was %.1f" \
    $branch [llength $names] $master $best $best_worst $clock_before]
}
set latest -1e9
dict for {name offset} [patch_clock_latest] {
  set latest [expr {max($latest, $offset)}]
}
puts [format "PATCH: %d branch buffers resized; latest port register %.1f ps after the mean at SS" $clock_resized $latest]
if {$unbranched} {
  error "$unbranched late port registers have no branch buffer"
}

# The detailed placer left a buffer resized in place where it had stood, over a locked neighbour (DPL-0033
# on clkbuf_7_40__f_clk_core_regs in the second start of this round), so the patch stage calls this after
# its timing repair: each resized branch buffer is replaced by a new instance of its new master at the same
# place, which the placer legalizes like every new cell. The session's timing is not read after this.
proc patch_clock_rebuild {} {
  set index 0
  set rebuilt {}
  foreach name $::clock_rebuilt {
    set old [$::block findInst $name]
    set master [$old getMaster]
    lassign [$old getLocation] x y
    set orient [$old getOrient]
    set input [[$old findITerm A] getNet]
    set output [[$old findITerm Y] getNet]
    odb::dbInst_destroy $old
    set new [odb::dbInst_create $::block $master patch_clock_branch_$index]
    $new setOrient $orient
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    [$new findITerm A] connect $input
    [$new findITerm Y] connect $output
    puts "PATCH: branch buffer $name rebuilt as patch_clock_branch_$index ([$master getName])"
    lappend rebuilt $name
    incr index
  }
  return $rebuilt
}
