#!/usr/bin/env bash
# Usage: tools/checks/scan_shift.sh DIR CHAINS SEED
# Runs tb/scan_shift_tb.sv in Poppy on the netlists that scripts/check_scan.py wrote into DIR.
set -euo pipefail

cd "$(dirname "$0")/../.."
DIR=$1
CHAINS=$2
SEED=${3:-1}
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

{
  ls "$CELLS"/asap7sc7p5t_*.v
  ls "$DIR"/*.v
  echo models/fakeram_256x64.sv
  echo "$DIR/scan_dut.sv"
  echo tb/scan_shift_tb.sv
} > "$DIR/files.f"

poppy sim -f "$DIR/files.f" --top scan_shift_tb -nospecify --timescale 1ns/1ps --seed "$SEED" \
  --threads "${SIMULATION_THREADS:-4}" -G CHAINS="$CHAINS" +chains="$DIR/chains.txt"
