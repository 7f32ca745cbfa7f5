#!/bin/sh
# usage: model/run_figures.sh [plusargs...]
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/model}
mkdir -p "$build"

verilator --binary --timing -j 1 --top-module pcc_perf_tiles -Mdir "$build/obj" \
  "$root/model/pcc_slice_ref.sv" "$root/model/pcc_union_ref.sv" "$root/model/pcc_perf_tiles.sv" -o perf > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }

# the first revision, then each change as it went into the RTL, then a third lane slot
first="+contexts=2 +noforward +nosnoop +buffers=2 +lanehints"
forwarding="+buffers=2 +lanehints"
built="+buffers=2 +requesthints"
slots="+buffers=3 +requesthints"

# as built: the RTL's sort cycles, and the pair phase cycle by cycle as its units are built
asbuilt="+buffers=2 +requesthints +sortbuilt +pairsbuilt"

# the planned change: the sort's digits from moved cells with a third pass of one value skipped,
# two streams on disjoint lanes with queued bank reads, three lane slots, a group queue of 12
# requests, the lookup two batches ahead
planned="+requesthints +sortskip +dual +buffers=3 +queue=4 +groups=12 +ahead=2"

status=0
for lanes in 6 8 10; do
  for step in first forwarding built slots; do
    eval options=\$$step
    echo "$step, LANES $lanes"
    "$build/obj/perf" +lanes=$lanes $options "$@" | grep -v '^- ' || status=1
  done
done

for step in asbuilt planned; do
  eval options=\$$step
  echo "$step, LANES 8, with the slice bench's blocks"
  "$build/obj/perf" +lanes=8 +blocks $options "$@" | grep -v '^- ' || status=1
done

# the fourth change: each home cell or x-neighbor pair of cells broadcast one home a cycle
# against windows of its candidate list in two engines of four lanes, and the sort's third
# pass skipped, over eight tile seeds
broadcast="+broadcast"
for seed in 1 2 3 4 5 6 7 8; do
  echo "broadcast, LANES 8, seed $seed"
  "$build/obj/perf" +lanes=8 +blocks $broadcast +seed=$seed "$@" | grep -v '^- ' || status=1
done

echo "label checks"
for options in "$first" "$forwarding" "$built" "$asbuilt" "$planned" "$broadcast"; do
  "$build/obj/perf" +mode=labels $options "$@" > "$build/labels.log" || status=1
  grep -E 'MISMATCH|passed' "$build/labels.log" || status=1
  grep -q ' 0 failed' "$build/labels.log" || status=1
done
exit $status
