#!/bin/sh
# usage: model/run_top.sh [plusargs...]
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/top_model}
mkdir -p "$build"

verilator --binary --timing -j 1 --top-module pcc_top_ref -Mdir "$build/obj" \
  "$root/model/pcc_slice_ref.sv" "$root/model/pcc_union_ref.sv" "$root/model/pcc_top_ref.sv" -o top > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }

# the slice as released, unless SLICE gives another configuration of the slice model
slice=${SLICE:-"+buffers=2 +requesthints +sortbuilt"}

# both contracts with the front end's rotation, then the interleaved contract with the
# front end that serves the tile with the most beats sent
status=0
for seed in 1 2 3 4 5 6 7 8; do
  log="$build/seed$seed.log"
  "$build/obj/top" +seed=$seed $slice "$@" > "$log" || status=1
  "$build/obj/top" +seed=$seed $slice +interleaved +mostsent "$@" | sed 's/^SUMMARY interleaved/SUMMARY mostsent   /' >> "$log" || status=1
  grep -E '^(SUMMARY|FAIL)' "$log" || true
  [ "$(grep -c ' 0 failed' "$log")" = 2 ] || status=1
done
exit $status
