#!/usr/bin/env bash
# Variable bits that no process assigns, on Yosys's RTLIL of the RTL after proc. The front end elaborates such
# bits as undefined constants driving the named variable; a named variable driven by an undefined bit fails.
# Undefined constants on cell inputs (array reads out of range, case defaults, the hold value of a flop process)
# are don't-cares that the code asks for and are not counted.
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=${OUT:-$ROOT/build/unassigned}
KIT=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
# SOURCES names another copy of the sources, for the fault that shows this check failing.
SOURCES=${SOURCES:-$ROOT}
mkdir -p "$OUT"
rm -f "$OUT/proc.il"
cd "$SOURCES"

FILES=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

TMPDIR=/tmp yosys -q -l "$OUT/yosys.log" -p "
  read_liberty -lib $KIT/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  read_verilog -lib models/fakeregfile_128x64.v models/fakeram_256x64.v models/fakeram7_64x256.v
  read_slang $FILES --top boomslang_dfe
  hierarchy -top boomslang_dfe
  proc
  opt_clean
  write_rtlil $OUT/proc.il"

python3 "$ROOT/scripts/unassigned_check.py" "$OUT/proc.il" | tee "$OUT/unassigned.log"
grep -q "^UNASSIGNED PASS" "$OUT/unassigned.log"
