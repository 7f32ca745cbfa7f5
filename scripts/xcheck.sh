#!/usr/bin/env bash
# usage: scripts/xcheck.sh pcc_slice|pcc_top [rtl|synth|NETLIST]
set -u
cd "$(dirname "$0")/.."

level=${1:?level}
view=${2:-rtl}
case $level in
  pcc_slice|pcc_top) ;;
  *) echo "ERROR unknown level $level"; exit 1 ;;
esac

# the simulator's command line comes from the tool layer
SIM_RUN=${SIM_RUN:-$(printf 'print:\n\t@echo $(SIM_RUN)\n' | make -s --no-print-directory -f tools/tools.mk -f - print)}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=build/gate/$level
mkdir -p "$out"
bench=tb/gate/${level}_xcheck_tb.sv
memories="tb/models/fakeram7_256x34.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeregfile_128x64.sv"

# file list
case $view in
  rtl)
    name=rtl
    files="$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$level.json)
      tb/models/ICGx1_ASAP7_75t_R.sv $memories"
    ;;
  *)
    if [ "$view" = synth ]; then
      netlist=build/flow/$level/results/1_synth.v
      name=synth
    else
      netlist=$view
      name=$(basename "$netlist" .v)
    fi
    files="+nospecify build/gate/cells.v $memories"
    if [ "$level" = pcc_top ]; then
      slice_netlist=${SLICE_NETLIST:-build/flow/pcc_slice/results/1_synth.v}
      files="$files $slice_netlist"
      [ -f "$slice_netlist" ] || { echo "ERROR no slice netlist $slice_netlist"; exit 1; }
    fi
    files="$files $netlist"
    [ -f "$netlist" ] || { echo "ERROR no netlist $netlist"; exit 1; }
    python3 scripts/gate_files.py cells "$FLOW_HOME/platforms/asap7/verilog/stdcell" build/gate/cells.v > /dev/null || exit 1
    ;;
esac
printf '%s\n' $files $bench > "$out/xcheck_$name.f"

# run
log=$out/xcheck_$name.log
$SIM_RUN -f "$out/xcheck_$name.f" --top ${level}_xcheck_tb > "$log" 2>&1
status=$?
grep -E "^(ERROR|XCHECK|[a-z_]+ unknown in|[0-9]+ core)" "$log" | head -20
if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS" "$log"; then
  echo "xcheck $level $name: FAIL (exit $status, log $log)"
  exit 1
fi
echo "xcheck $level $name: PASS"
