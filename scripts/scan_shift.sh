#!/usr/bin/env bash
# usage: scripts/scan_shift.sh pcc_slice|pcc_top [NETLIST [REPORT]]
set -u
cd "$(dirname "$0")/.."

level=${1:?level}
case $level in
  pcc_slice|pcc_top) ;;
  *) echo "ERROR unknown level $level"; exit 1 ;;
esac

SIM_RUN=${SIM_RUN:-$(printf 'print:\n\t@echo $(SIM_RUN)\n' | make -s --no-print-directory -f tools/tools.mk -f - print)}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
SCAN_SEED=${SCAN_SEED:-1}

# the latest stitched netlist of a level, from placement on
stitched() {
  for stage in 6_final 5_route 4_cts 3_place; do
    if [ -f "build/flow/$1/results/$stage.v" ]; then
      echo "build/flow/$1/results/$stage.v"
      return
    fi
  done
  echo "build/flow/$1/results/3_place.v"
}

netlist=${2:-$(stitched $level)}
report=${3:-build/flow/$level/results/scan_chains.json}
name=$(basename "$netlist" .v)
out=build/gate/$level
mkdir -p "$out"
for file in "$netlist" "$report"; do
  [ -f "$file" ] || { echo "ERROR no $file"; echo "scan shift $level: FAIL"; exit 1; }
done

# chain table, checked against the netlist
table=$out/scan_$name.chains
slice_files=""
slice_args=""
if [ "$level" = pcc_top ]; then
  slice_netlist=${SLICE_NETLIST:-$(stitched pcc_slice)}
  slice_report=${SLICE_REPORT:-build/flow/pcc_slice/results/scan_chains.json}
  for file in "$slice_netlist" "$slice_report"; do
    [ -f "$file" ] || { echo "ERROR no $file"; echo "scan shift $level: FAIL"; exit 1; }
  done
  slice_files=$slice_netlist
  slice_args="--slice-report $slice_report --slice-netlist $slice_netlist"
fi
python3 scripts/gate_files.py chains $level "$report" "$netlist" "$table" $slice_args || { echo "scan shift $level: FAIL"; exit 1; }
python3 scripts/gate_files.py cells "$FLOW_HOME/platforms/asap7/verilog/stdcell" build/gate/cells.v > /dev/null || exit 1

# shift
list=$out/scan_$name.f
printf '%s\n' +nospecify build/gate/cells.v tb/gate/pcc_scan_macros.sv $slice_files "$netlist" \
  tb/gate/pcc_scan_pkg.sv tb/gate/${level}_scan_tb.sv > "$list"
log=$out/scan_$name.log
$SIM_RUN -f "$list" --top ${level}_scan_tb +chains=$table +seed=$SCAN_SEED > "$log" 2>&1
status=$?
grep -E "^(ERROR|SCAN|chain )" "$log" | head -60
if [ $status -ne 0 ] || ! grep -q "^SCAN PASS" "$log"; then
  echo "scan shift $level $name: FAIL (exit $status, log $log)"
  exit 1
fi
echo "scan shift $level $name: PASS"
