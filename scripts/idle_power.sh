#!/bin/bash
# usage: scripts/idle_power.sh LEVEL OUT, with the inputs in the environment (scripts/reports.mk)
set -u
level=$1
out=$2

fail() {
  echo "idle power $level: FAIL: $*"
  exit 1
}

for file in $POWER_NETLISTS $POWER_SPEF $POWER_BLOCK_SPEF; do
  [ -f "$file" ] || fail "missing file $file"
done
rm -rf "$out" && mkdir -p "$out"

# gate-level workload run
python3 scripts/gate_files.py cells "$POWER_CELL_MODELS" "$out/cells.v" > /dev/null || fail "no cell models"
python3 scripts/idle_power.py bench --design "${POWER_DESIGN:-designs/$level.json}" --cells "$out/cells.v" \
  --blocks $POWER_BLOCKS --out "$out" $POWER_NETLISTS || exit 1
$SIM_RUN -f "$out/files.f" --top pcc_power_bench --threads "$POWER_THREADS" \
  +dump="$out/workload.vcd" $POWER_PLUSARGS > "$out/sim.log" 2>&1
status=$?
grep -E "^(FIGURE|BENCH|ERROR)" "$out/sim.log" | head -20
[ $status -eq 0 ] || fail "the simulator stopped with $status, see $out/sim.log"
windows=$(python3 scripts/idle_power.py windows "$out/sim.log" "$out/workload.vcd") || exit 1
echo "windows in dump steps: $windows"

# power of each window
POWER_WINDOWS="$windows" POWER_DUMP="$out/workload.vcd" POWER_OUT="$out" POWER_TOP=$level \
POWER_SCOPE=pcc_power_bench/bench/dut POWER_SDC=constraints/${level}_func.sdc \
  $PNR_EXE -threads "$POWER_THREADS" -exit scripts/idle_power.tcl > "$out/power.log" 2>&1 \
  || { grep -E "^(Error|\[ERROR)" "$out/power.log"; fail "power session, see $out/power.log"; }
grep -E "^Annotated" "$out/power.log"
python3 scripts/idle_power.py ratio --level "$level" --limit "$POWER_LIMIT" --out "$out/summary.txt" \
  "$out/busy.rpt" "$out/idle.rpt" || exit 1

# the dump runs to gigabytes at the top
[ -n "${POWER_KEEP_DUMP:-}" ] || rm -f "$out/workload.vcd"
