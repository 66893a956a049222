#!/usr/bin/env bash
# Usage: tools/equivalence.sh LEVEL TOP NETLIST_DATABASE STAGES SOURCES...
# Proves a level's netlist, written from its placed or routed database, equal to the RTL in functional mode.
set -euo pipefail

level=$1
top=$2
database=$(realpath "$3")
stages=$(realpath "$4")
shift 4
root=$(pwd)
sources=()
for source in "$@"; do sources+=("$root/$source"); done

# The checker refuses paths through links, so it works in the real folder with its inputs one level below.
work=$(realpath -m build)/$level/equivalence
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# NETLIST
# Filler, tap and decap cells carry no logic. The scan outputs are not compared: in functional mode they are free.
cat > netlist.tcl <<TCL
read_db $database
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} in/layout.v
TCL
laypnr -exit -no_splash -threads 4 netlist.tcl > netlist.log 2>&1
python3 - <<'PY'
import re
text = open("in/layout.v").read()
header_end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
header = re.sub(r"\bscan_out\s*,", "", header)
text = header + text[header_end:]
text = re.sub(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", lambda match: "wire " + (match.group(1) or "") + "scan_out;", text)
open("in/netlist.v", "w").write(text)
PY

# REFERENCE
gatesyn ref --top "$top" --remove-port scan_out \
  --lib "$libraries/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" --lib "$libraries/fakeram_256x64.lib" \
  --findings in/findings.txt -o in/reference.v "${sources[@]}" > reference.log 2>&1
cp -r "$stages" in/stages

# JOB
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files:"
  for library in "$libraries"/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{LVT,RVT,SLVT}_SS_nldm_2*.lib* "$libraries/fakeram_256x64.lib"; do
    echo "  - '$library'"
  done
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['core_clk']"
  echo "reset: {rst_n: 0}"
  echo "reset_cycles: 4"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: 4"
  echo "budget_wall_s: 1200"
} > job.yaml

# PROOF
# Only exit 0 is a proof; an inconclusive run fails like a difference.
if eqcheck --config job.yaml > proof.log 2>&1; then
  grep -m1 "Verdict" proof.log | sed 's/.*Verdict/EQUIVALENCE '"$level"': verdict/' | cut -c1-160
else
  status=$?
  grep "Verdict" proof.log | tail -1 | cut -c1-400
  echo "EQUIVALENCE $level: FAIL (exit $status), see $work/proof.log"
  exit 1
fi
