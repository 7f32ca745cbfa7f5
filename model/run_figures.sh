#!/bin/sh
# usage: model/run_figures.sh [plusargs...]
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/model}
mkdir -p "$build"

verilator --binary --timing -j 2 --top-module pcc_perf_tiles -Mdir "$build/obj" \
  "$root/model/pcc_slice_ref.sv" "$root/model/pcc_perf_tiles.sv" -o perf > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }

status=0
for lanes in 6 8 10; do
  echo "LANES $lanes"
  "$build/obj/perf" +lanes=$lanes "$@" | grep -v '^- ' || status=1
done
echo "label checks"
"$build/obj/perf" +mode=labels "$@" | grep -E 'MISMATCH|passed' || status=1
"$build/obj/perf" +mode=labels "$@" | grep -q ' 0 failed' || status=1
exit $status
