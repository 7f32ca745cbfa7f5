#!/bin/sh
# usage: model/run_accounting.sh slice|top [build | plusargs...]
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
# DESIGN_TREE holds the designs, RTL and benches to measure (default: this checkout)
tree=${DESIGN_TREE:-$root}
level=${1:-slice}
shift || true
build=${BUILD_DIR:-$root/build/accounting}/$level
mkdir -p "$build"

rtl=$(python3 -c "import json; print(' '.join('$tree/' + f for f in json.load(open('$tree/designs/pcc_$level.json'))['files']))")
models=$(ls "$tree"/tb/models/*.sv)
sources="$rtl $models $tree/tb/pcc_tb_pkg.sv $tree/tb/pcc_${level}_tb.sv $root/model/pcc_accounting.sv"

# the sign-off bench as it stands, with the probes bound into the slice, its sequencer and pair stream;
# rebuilt only when a source is newer than the last build
stale=$(find $sources -newer "$build/obj/bench" 2>/dev/null | head -1) || true
if [ ! -x "$build/obj/bench" ] || [ -n "$stale" ]; then
  verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module pcc_${level}_tb \
    -Mdir "$build/obj" -o bench $sources > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
fi
[ "$1" = build ] && exit 0

cd "$tree"
"$build/obj/bench" +test=workload "$@" +period_ns=0.833 | grep -E 'ACCOUNT|FIGURE|NOTE|BENCH|ERROR'
