#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh [DATABASE [CHAIN_LIST]]
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/.." && pwd)
DATABASE=${1:-$ROOT/build/flow/base/3_4_scan_chains.odb}
CHAIN_LIST=${2:-$(dirname "$DATABASE")/scan_chains.txt}
OUT=${OUT:-$ROOT/build/scan_shift}
KIT=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
THREADS=${NUM_CORES:-4}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# INPUTS
# The kit's Verilog models are RVT only, and the flavors share their function, so every cell is simulated
# under its RVT name. The kit's flops, latches and clock gates come from scan_shift_cells.v.
CELLS="$KIT/asap7sc7p5t_AO_RVT_TT_201020.v $KIT/asap7sc7p5t_OA_RVT_TT_201020.v
  $KIT/asap7sc7p5t_INVBUF_RVT_TT_201020.v $KIT/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $KIT/empty.v
  $ROOT/scripts/scan_shift_cells.v"
MACROS="$ROOT/models/fakeregfile_128x64.v $ROOT/models/fakeram_256x64.v $ROOT/models/fakeram7_64x256.v"
for file in "$DATABASE" "$CHAIN_LIST" $CELLS $MACROS "$ROOT/scripts/scan_shift_tb.sv"; do
  [ -s "$file" ] || fail "missing $file"
done
for tool in openroad verilator python3; do
  command -v $tool > /dev/null || fail "missing $tool"
done
rm -rf "$OUT"
mkdir -p "$OUT"

# NETLIST
DATABASE=$DATABASE NETLIST=$OUT/written.v openroad -no_splash -no_init -exit -log "$OUT/netlist.log" \
  "$ROOT/scripts/scan_shift_netlist.tcl" > /dev/null || fail "netlist not written, see $OUT/netlist.log"
sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$OUT/written.v" > "$OUT/netlist.v"

# EXPECTED CHAINS
python3 - "$CHAIN_LIST" "$OUT/chains.hex" <<'PYTHON' || fail "chain list $CHAIN_LIST is not usable"
import sys

chains = {}
for line in open(sys.argv[1]):
    fields = line.split()
    if not fields or fields[0] in ("#", "-"):
        continue
    chain, position, inversion = (int(field) for field in fields[:3])
    chains.setdefault(chain, []).append((position, inversion))
with open(sys.argv[2], "w") as out:
    for chain in range(32):
        flops = sorted(chains.get(chain, []))
        if [position for position, _ in flops] != list(range(len(flops))):
            sys.exit(f"chain {chain}: positions are not 0 to {len(flops) - 1}")
        if any(inversion != (position + 1) % 2 for position, inversion in flops):
            sys.exit(f"chain {chain}: inversion column disagrees with the positions")
        inversion = flops[-1][1] if flops else 0
        out.write(f"{inversion << 24 | len(flops):08x}\n")
        print(f"chain {chain:2d}: {len(flops)} flops, inversion {inversion}")
PYTHON

# SIMULATION
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j "$THREADS" \
  --Mdir "$OUT/obj" -o scan_shift --top-module scan_shift_tb \
  "$ROOT/scripts/scan_shift_tb.sv" "$OUT/netlist.v" $CELLS $MACROS > "$OUT/verilator.log" 2>&1 \
  || { tail -20 "$OUT/verilator.log"; fail "simulation not built, see $OUT/verilator.log"; }
"$OUT/obj/scan_shift" +chains="$OUT/chains.hex" | tee "$OUT/scan_shift.log"
grep -q "^SCAN SHIFT PASS" "$OUT/scan_shift.log"
