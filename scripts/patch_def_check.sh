#!/usr/bin/env bash
# Checks of flow/scripts/patch_def.py on the small cases in tests/cases/patch_def: the scratch DEF, the
# guides, the marker rounds and the splice script must come out as written below, and every bad input
# must stop the script.
set -uo pipefail
cd "$(dirname "$0")/.."
cases=tests/cases/patch_def
work=build/patch-def-check
rm -rf "$work" && mkdir -p "$work"
py="python3 flow/scripts/patch_def.py"
failed=0
fail() { echo "PATCH DEF CHECK FAIL: $*"; failed=1; }
expect_line() { grep -qF -- "$2" "$1" || fail "$1 lacks: $2"; }

# A held net becomes a special net with the layer's width, the regular wire's extension (half the width,
# or the DEF's own), its via and its patch rectangle; the changed net stays regular; the guides keep it alone.
if $py scratch $cases/mini.def $cases/nets.txt $cases/global.guide $work/scratch.def $work/scratch.guide \
    $cases/widths.txt > $work/scratch.log; then
  expect_line $work/scratch.def "SPECIALNETS 2 ;"
  expect_line $work/scratch.def "    - held ( u1 Y ) ( u2 A ) + USE SIGNAL"
  expect_line $work/scratch.def "      + ROUTED M2 18 ( 1200 1100 9 ) ( 5100 1100 9 )"
  expect_line $work/scratch.def "      NEW M4 24 ( 1200 1100 0 ) ( 1200 3000 12 )"
  expect_line $work/scratch.def "      NEW M1 0 ( 1200 1100 ) VIA12"
  expect_line $work/scratch.def "      + RECT M2 ( 5091 1091 ) ( 5123 1109 ) ;"
  expect_line $work/scratch.def "NETS 2 ;"
  expect_line $work/scratch.def "    - changed ( u2 Y ) ( u3 A ) + USE SIGNAL ;"
  grep -q "NONDEFAULTRULE" $work/scratch.def && fail "the special net kept its non-default rule"
  expect_line $work/scratch.def.shapes "1 4"
  [ "$(head -1 $work/scratch.guide)" = changed ] || fail "the scratch guides do not start with the changed net"
  grep -qx held $work/scratch.guide && fail "the scratch guides kept the held net"
else
  fail "the scratch DEF of the good case was refused"
fi

# Bad inputs: an unknown wiring token, and a net with two pins and no wires that is not a changed net.
$py scratch $cases/bad_token.def $cases/nets.txt $cases/global.guide $work/bad.def $work/bad.guide \
  $cases/widths.txt > $work/bad_token.log 2>&1 && fail "an unknown wiring token (MASK) was accepted"
$py scratch $cases/bad_unwired.def $cases/nets.txt $cases/global.guide $work/bad.def $work/bad.guide \
  $cases/widths.txt > $work/bad_unwired.log 2>&1 && fail "a net without wires outside the changed nets was accepted"
grep -q "net lost has no wires" $work/bad_unwired.log || fail "the unwired net was not named"

# Walls: the held net's M2 wire runs 350 nm below the M2 blockage, so at 1.5 um it joins the
# routed nets and at 100 nm it stays held; as a clock net it stays held; a blockage line of another form
# stops the converter.
cp $cases/nets.txt $work/nets_walls.txt
$py walls $cases/mini_blocked.def $work/nets_walls.txt 1500 > $work/walls.log || fail "the walls step failed"
grep -qx held $work/nets_walls.txt || fail "the held net beside the blockage was not released"
cp $cases/nets.txt $work/nets_walls_near.txt
$py walls $cases/mini_blocked.def $work/nets_walls_near.txt 100 > $work/walls_near.log || fail "the walls step failed"
grep -qx held $work/nets_walls_near.txt && fail "a held net 350 nm from the blockage was released at 100 nm"
cp $cases/nets.txt $work/nets_walls_clock.txt
$py walls $cases/mini_blocked_clock.def $work/nets_walls_clock.txt 1500 > $work/walls_clock.log || fail "the walls step failed"
grep -qx held $work/nets_walls_clock.txt && fail "a clock net beside the blockage was released"
$py walls $cases/bad_blockage.def $work/nets_walls_near.txt 1500 > $work/bad_blockage.log 2>&1 && \
  fail "an unparsed blockage line was accepted"
grep -q "unparsed blockage line" $work/bad_blockage.log || fail "the unparsed blockage line was not named"

# Markers: one that names a held net releases it (status 2); one between a routed net and obstructions,
# with no held net near it, widens that net's guides for the next round (status 2), and the next scratch
# DEF's guides grow by one cell a side; one with obstructions only stops the rounds (status 1); an empty
# report ends them (status 0).
cp $cases/nets.txt $work/nets.txt
$py markers $cases/markers_held.rpt $work/nets.txt $cases/mini.def > $work/markers_held.log
[ $? -eq 2 ] || fail "a marker that names a held net did not ask for another round"
grep -qx held $work/nets.txt || fail "the held net of the marker was not released"
cp $cases/nets.txt $work/nets_far.txt
$py markers $cases/markers_far.rpt $work/nets_far.txt $cases/mini.def > $work/markers_far.log 2>&1
[ $? -eq 2 ] || fail "a marker at obstructions did not ask for another round"
grep -qx changed $work/nets_far.txt.widen || fail "the net at the obstructions was not widened"
if $py scratch $cases/mini.def $work/nets_far.txt $cases/global.guide $work/widened.def $work/widened.guide \
    $cases/widths.txt > $work/widened.log; then
  expect_line $work/widened.guide "4600 600 5800 5800 M2"
else
  fail "the scratch DEF with a widened net was refused"
fi
cp $cases/nets.txt $work/nets_none.txt
$py markers $cases/markers_none.rpt $work/nets_none.txt $cases/mini.def > $work/markers_none.log 2>&1
[ $? -eq 1 ] || fail "a marker with obstructions only did not stop the rounds"
: > $work/empty.rpt
$py markers $work/empty.rpt $work/nets_far.txt $cases/mini.def > $work/markers_empty.log
[ $? -eq 0 ] || fail "an empty marker report did not end the rounds"

# Incremental rounds: merge puts the routed net's wires into the base DEF, where the next scratch DEF holds
# it; a net of the round missing from the routed DEF stops it. next keeps for the next round the round's net
# that a marker names and the held net that it releases, and adds the new one to the splice's list; a
# marker at obstructions keeps the round's net with its widened guides; an empty report ends the rounds.
echo changed > $work/round.txt
if $py merge $cases/mini.def $cases/routed.def $work/round.txt $work/merged.def > $work/merge.log; then
  expect_line $work/merged.def "      + ROUTED M2 ( 5200 1100 ) ( 5300 * )"
  expect_line $work/merged.def "    - held ( u1 Y ) ( u2 A ) + USE SIGNAL + NONDEFAULTRULE CTS_NDR_0"
  echo held > $work/round_held.txt
  if $py scratch $work/merged.def $work/round_held.txt $cases/global.guide $work/merged_scratch.def \
      $work/merged_scratch.guide $cases/widths_corner.txt > $work/merged_scratch.log; then
    expect_line $work/merged_scratch.def "SPECIALNETS 2 ;"
    expect_line $work/merged_scratch.def "      NEW M3 18 ( 5300 1100 9 ) ( 5300 5100 9 )"
    expect_line $work/merged_scratch.def "    - held ( u1 Y ) ( u2 A ) + USE SIGNAL + NONDEFAULTRULE CTS_NDR_0 ;"
  else
    fail "the scratch DEF of the merged case was refused"
  fi
else
  fail "the merge of the good case was refused"
fi
echo absent > $work/round_absent.txt
$py merge $cases/mini.def $cases/routed.def $work/round_absent.txt $work/bad_merged.def > $work/bad_merge.log 2>&1 && \
  fail "a net of the round missing from the routed DEF was accepted"
echo changed > $work/round_next.txt
echo changed > $work/all_next.txt
$py next $cases/markers_held.rpt $work/round_next.txt $cases/mini.def $work/all_next.txt > $work/next_held.log
[ $? -eq 2 ] || fail "a marker that names a held net did not ask for another round"
[ "$(tr '\n' ' ' < $work/round_next.txt)" = "changed held " ] || fail "the next round is not the named and the released net"
[ "$(tr '\n' ' ' < $work/all_next.txt)" = "changed held " ] || fail "the released net did not join the splice's list"
echo changed > $work/round_far.txt
echo changed > $work/all_far.txt
$py next $cases/markers_far.rpt $work/round_far.txt $cases/mini.def $work/all_far.txt > $work/next_far.log 2>&1
[ $? -eq 2 ] || fail "a marker at obstructions did not ask for another round"
[ "$(tr '\n' ' ' < $work/round_far.txt)" = "changed " ] || fail "the net at the obstructions left the next round"
grep -qx changed $work/round_far.txt.widen || fail "the net at the obstructions was not widened for the next round"
$py next $work/empty.rpt $work/round_far.txt $cases/mini.def $work/all_far.txt > $work/next_empty.log
[ $? -eq 0 ] || fail "an empty marker report did not end the rounds"

# Corner mends: the changed net's M2 wire ends 3 nm along the track and 18 nm across from the start of
# another net's wire on the next track (18.2 nm corner to corner, against 20), so its end is stretched
# 4 nm past the other's start; with a third net 25 nm ahead of the stretched end and a fourth behind the
# other wire's start, neither end may stretch and the pair is listed as unmended; the held-net case of
# the scratch converter, whose wires run in line, has no pair.
tech=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef
if $py cornerfix $cases/corner_spliced.def $cases/nets.txt $tech $cases/widths_corner.txt $work/corners.tcl \
  $work/corners.txt > $work/corners.log 2>&1; then
  expect_line $work/corners.txt "MENDED M2 changed near at (3991, 1091, 5109, 1109) (5112, 1127, 6009, 1145) gap 3 18 by changed to (3991, 1091, 5116, 1109)"
  expect_line $work/corners.tcl '$enc append [$net getWire]'
  expect_line $work/corners.tcl '$enc addPoint 4553 1100'
  expect_line $work/corners.tcl '$enc addRect -562 -9 563 9'
  expect_line $work/corners.tcl 'lappend boxes [list 3691 791 6309 1445]'
else
  fail "the corner mend of the good case was refused"
fi
$py cornerfix $cases/corner_blocked.def $cases/nets.txt $tech $cases/widths_corner.txt $work/corners_blocked.tcl \
  $work/corners_blocked.txt > $work/corners_blocked.log 2>&1 || fail "the blocked corner case was refused"
expect_line $work/corners_blocked.txt "UNMENDED M2 changed near"
grep -q "addRect" $work/corners_blocked.tcl && fail "a stretch was written where every stretch breaks a rule"
# On M4 (40 nm corner to corner) the changed wire ends 11 nm along and 24 nm across from the other's
# start (26.4 nm), and is stretched 4 nm past it (signoff-strip-5 found such a pair).
$py cornerfix $cases/corner_m4.def $cases/nets.txt $tech $cases/widths_corner.txt $work/corners_m4.tcl \
  $work/corners_m4.txt > $work/corners_m4.log 2>&1 || fail "the M4 corner case was refused"
expect_line $work/corners_m4.txt "MENDED M4 changed near at (3988, 1088, 5112, 1112) (5123, 1136, 6012, 1160) gap 11 24 by changed to (3988, 1088, 5127, 1112)"
# A third net's corner 14 nm by 18 nm from the changed net's stretched end (22.8 nm apart, but within 20 nm
# in x and in y, as the router measures): the other net's start is stretched instead.
$py cornerfix $cases/corner_box.def $cases/nets.txt $tech $cases/widths_corner.txt $work/corners_box.tcl \
  $work/corners_box.txt > $work/corners_box.log 2>&1 || fail "the corner case beside a third net was refused"
expect_line $work/corners_box.txt "MENDED M2 changed near at (3991, 1091, 5109, 1109) (5112, 1127, 6009, 1145) gap 3 18 by near to (5105, 1127, 6009, 1145)"
$py cornerfix $cases/mini.def $cases/nets.txt $tech $cases/widths_corner.txt $work/corners_none.tcl \
  $work/corners_none.txt > $work/corners_none.log 2>&1 || fail "the in-line case was refused"
grep -q "MENDED" $work/corners_none.txt && fail "wires in line were taken for a corner pair"

# A changed net with one connection and no guide (a clock buffer whose registers all moved) is taken
# without a guide and without a route.
printf 'changed\none\n' > $work/nets_single.txt
$py scratch $cases/mini.def $work/nets_single.txt $cases/global.guide $work/single.def $work/single.guide \
  $cases/widths.txt > $work/single.log 2>&1 || fail "a changed net with one connection and no guide was refused"
$py splice $cases/routed.def $work/nets_single.txt $work/single_splice.tcl > $work/single_splice.log 2>&1 || \
  fail "the splice of a net with one connection was refused"
grep -q "lappend unrouted" $work/single_splice.tcl && fail "a net with one connection was taken for an unrouted net"

# Splice: the changed net's wires are rebuilt path by path, with its via, extension and rectangle.
if $py splice $cases/routed.def $cases/nets.txt $work/splice.tcl > $work/splice.log; then
  expect_line $work/splice.tcl 'set net [$block findNet {changed}]'
  expect_line $work/splice.tcl '$enc newPath [$tech findLayer M3] ROUTED'
  expect_line $work/splice.tcl '$enc addPoint 5300 5100 0'
  expect_line $work/splice.tcl 'set via [$tech findVia VIA23]'
  expect_line $work/splice.tcl '$enc addRect -9 -9 9 9'
else
  fail "the splice script of the good case was refused"
fi
$py splice $cases/mini.def $cases/nets.txt $work/bad_splice.tcl > $work/bad_splice.log 2>&1
grep -q "lappend unrouted" $work/bad_splice.tcl || fail "an unrouted changed net was not flagged in the splice script"

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "PATCH DEF CHECK PASS"
