#!/usr/bin/env bash
# Usage: tools/sim/bench.sh [verilator|poppy] [test=NAME,seed=N ...]
set -euo pipefail

cd "$(dirname "$0")/../.."
SIMULATOR=${1:-verilator}
shift || true
JOBS=${JOBS:-4}
OUT=build/tb/$SIMULATOR
mkdir -p "$OUT/logs"
rm -f "$OUT"/logs/*.log

# FILES AND RUNS FROM THE DESIGN DESCRIPTION
readarray -t SOURCES < <(python3 - <<'EOF'
import glob, json
design = json.load(open("designs/hymettus.json"))
for pattern in design["files"]:
    for path in sorted(glob.glob(pattern)):
        print(path)
print("models/fakeram_256x64.sv")
for path in sorted(glob.glob("models/ICG*.sv")):
    print(path)
for path in design["bench"]["files"]:
    print(path)
EOF
)
readarray -t RUNS < <(python3 -c '
import json
for entry in json.load(open("designs/hymettus.json"))["bench"]["plusargs"]:
    print(entry)
')
# The first clock's period, as sign-off gives it to every run.
PERIOD_NS=$(python3 -c 'import json; print(json.load(open("designs/hymettus.json"))["clocks"][0]["period_ns"])')

# BUILD
case "$SIMULATOR" in
  verilator)
    [ "${BUILD:-1}" = 0 ] || verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY \
      --x-initial unique --x-assign unique --top-module hymettus_tb -Itb \
      --Mdir "$OUT/obj" -o bench -j "$JOBS" --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      "${SOURCES[@]}" > "$OUT/build.log" 2>&1 || { grep -m 10 '%Error' "$OUT/build.log"; exit 1; }
    PROGRAM=("$OUT/obj/bench" "+verilator+seed+1")
    ;;
  poppy)
    printf '%s\n' -Itb "${SOURCES[@]}" > "$OUT/files.f"
    PROGRAM=(poppy sim -f "$OUT/files.f" --top hymettus_tb)
    ;;
  *)
    echo "unknown simulator $SIMULATOR" >&2
    exit 2
    ;;
esac

# RUNS, SIDE BY SIDE
if [ $# -gt 0 ]; then
  RUNS=()
  for name in "$@"; do RUNS+=("+${name//,/ +}"); done
fi

run_one() {
  local args=$1
  local name
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  local log="$OUT/logs/$name.log"
  local start end
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "${PROGRAM[@]}" $args +period_ns="$PERIOD_NS" > "$log" 2>&1 || true
  end=$(date +%s.%N)
  local verdict cpu
  verdict=$(grep -v '^$' "$log" | grep -v '^- \|^SIGNOFF' | tail -1)
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  printf '%-28s wall %6.1f s  cpu %6s s  %s\n' "$name" "$(echo "$end - $start" | bc)" "${cpu:--}" "$verdict"
}

failed=0
for args in "${RUNS[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do wait -n || true; done
  run_one "$args" &
done
wait
grep -L '^BENCH PASS' "$OUT"/logs/*.log > "$OUT/failed.txt" || true
[ -s "$OUT/failed.txt" ] && failed=1
grep -h '^FIGURE' "$OUT"/logs/*.log || true
exit $failed
