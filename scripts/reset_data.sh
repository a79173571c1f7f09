#!/usr/bin/env bash
# Reset synchronizer outputs taken as data, on Yosys's flattened netlist of the RTL in function mode.
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=${OUT:-$ROOT/build/reset-data}
KIT=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
# SOURCES names another copy of the sources, for the fault that shows this check failing.
SOURCES=${SOURCES:-$ROOT}
mkdir -p "$OUT"
rm -f "$OUT/netlist.json"
cd "$SOURCES"

FILES=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# NETLIST
# test_mode is tied to 0, because in scan test every reset comes straight from its pin.
TMPDIR=/tmp yosys -q -l "$OUT/yosys.log" -p "
  read_liberty -lib $KIT/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  read_verilog -lib models/fakeregfile_128x64.v models/fakeram_256x64.v models/fakeram7_64x256.v
  read_slang $FILES --top boomslang_dfe
  hierarchy -top boomslang_dfe
  proc
  flatten
  delete -port boomslang_dfe/test_mode
  connect -set test_mode 1'b0
  opt_clean
  opt_expr
  opt_clean
  write_json $OUT/netlist.json"

# CHECK
python3 "$ROOT/scripts/reset_data.py" "$OUT/netlist.json" | tee "$OUT/reset_data.log"
grep -q "^RESET DATA PASS" "$OUT/reset_data.log"
