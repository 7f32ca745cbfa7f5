#!/bin/sh
# usage: model/run_figures.sh [plusargs...]
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/model}
mkdir -p "$build"

verilator --binary --timing -j 2 --top-module pcc_perf_tiles -Mdir "$build/obj" \
  "$root/model/pcc_slice_ref.sv" "$root/model/pcc_perf_tiles.sv" -o perf > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }

# the union unit and pair stream as built, then with the proposed changes
built="+contexts=2 +noforward +nosnoop +buffers=2 +lanehints"

status=0
for lanes in 6 8 10; do
  echo "as built, LANES $lanes"
  "$build/obj/perf" +lanes=$lanes $built "$@" | grep -v '^- ' || status=1
  echo "proposed, LANES $lanes"
  "$build/obj/perf" +lanes=$lanes "$@" | grep -v '^- ' || status=1
done

echo "label checks"
for options in "" "$built"; do
  "$build/obj/perf" +mode=labels $options "$@" > "$build/labels.log" || status=1
  grep -E 'MISMATCH|passed' "$build/labels.log" || status=1
  grep -q ' 0 failed' "$build/labels.log" || status=1
done
exit $status
