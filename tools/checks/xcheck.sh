#!/usr/bin/env bash
# Usage: tools/checks/xcheck.sh LEVEL rtl|netlist [REPLACEMENT.sv ...]
# Runs tb/xcheck_LEVEL_tb.sv in Poppy from an all-X start, on the RTL or on the synthesized netlist. Each replacement
# stands in for the RTL file of the same name.
set -euo pipefail

cd "$(dirname "$0")/../.."
LEVEL=$1
VIEW=$2
shift 2
OUT=build/checks/xcheck/$LEVEL-$VIEW
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$OUT"

# SOURCES
case "$VIEW" in
  rtl)
    python3 - "$LEVEL" "$@" > "$OUT/files.f" <<'PYTHON'
import glob, json, os, sys
level, replacements = sys.argv[1], sys.argv[2:]
by_name = {os.path.basename(path): path for path in replacements}
design = json.load(open(f"designs/{level}.json"))
for pattern in design["files"]:
    for path in sorted(glob.glob(pattern)):
        print(by_name.pop(os.path.basename(path), path))
if by_name:
    sys.exit(f"no RTL file to replace by {', '.join(by_name.values())}")
print("models/fakeram_256x64.sv")
print("models/ICGx2_ASAP7_75t_R.sv")
PYTHON
    ;;
  netlist)
    [ $# -eq 0 ] || { echo "replacements apply to the RTL only" >&2; exit 2; }
    ls "$CELLS"/asap7sc7p5t_*.v > "$OUT/files.f"
    echo rtl/hymettus_pkg.sv >> "$OUT/files.f"
    levels=$LEVEL
    [ "$LEVEL" = hymettus ] && levels="camera merge hymettus"
    # The kit's cell models are RVT only; the other thresholds behave the same.
    for level in $levels; do
      [ -s "build/$level/synth.v" ] || { echo "XCHECK FAIL $LEVEL: no netlist build/$level/synth.v" >&2; exit 1; }
      sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "build/$level/synth.v" > "$OUT/$level.v"
      echo "$OUT/$level.v" >> "$OUT/files.f"
    done
    echo models/fakeram_256x64.sv >> "$OUT/files.f"
    ;;
  *)
    echo "unknown view $VIEW" >&2
    exit 2
    ;;
esac
echo "tb/xcheck_${LEVEL}_tb.sv" >> "$OUT/files.f"

poppy sim -f "$OUT/files.f" --top "xcheck_${LEVEL}_tb" -nospecify --timescale 1ns/1ps \
  --threads "${SIMULATION_THREADS:-4}" > "$OUT/sim.log" 2>&1 && status=0 || status=$?
grep -E 'XCHECK|^cycle ' "$OUT/sim.log" || tail -20 "$OUT/sim.log"
grep -q '^XCHECK PASS' "$OUT/sim.log" && [ $status -eq 0 ]
