#!/usr/bin/env bash
# Four-state simulation (Icarus) of the flattened generic netlist; fails on any unknown control output.
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=${OUT:-$ROOT/build/xcheck}
KIT=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
# SOURCES names another copy of the sources, for the fault that shows this check failing.
SOURCES=${SOURCES:-$ROOT}
mkdir -p "$OUT"
cd "$SOURCES"

FILES=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# NETLIST
# Icarus does not take the RTL's packed arrays with variable indices, so the check runs on Yosys's generic netlist.
TMPDIR=/tmp yosys -q -l "$OUT/yosys.log" -p "
  read_liberty -lib $KIT/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  read_verilog -lib models/fakeregfile_128x64.v models/fakeram_256x64.v models/fakeram7_64x256.v
  read_slang $FILES --top boomslang_dfe
  hierarchy -top boomslang_dfe
  proc
  flatten
  opt_clean
  memory_collect
  bwmuxmap
  opt_clean
  write_verilog -noattr $OUT/generic.v"

# SIMULATION
# The kit ships Verilog models for its RVT sequential cells only, so the LVT clock gate runs on the RVT model.
sed -E 's/\b(ICGx[0-9]+_ASAP7_75t)_L\b/\1_R/g' "$OUT/generic.v" > "$OUT/generic_rvt.v"
iverilog -g2012 -o "$OUT/xcheck.vvp" -s xcheck_tb "$ROOT/tb/xcheck_tb.v" "$OUT/generic_rvt.v" \
  models/fakeregfile_128x64.v models/fakeram_256x64.v models/fakeram7_64x256.v \
  "$KIT/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" 2> "$OUT/iverilog.log" || { cat "$OUT/iverilog.log"; exit 1; }
vvp -n "$OUT/xcheck.vvp" | tee "$OUT/xcheck.log"
grep -q "^XCHECK PASS" "$OUT/xcheck.log"
