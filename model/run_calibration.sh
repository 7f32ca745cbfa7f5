#!/bin/sh
# usage: model/run_calibration.sh [model plusargs...]
# SEEDS (default 1 to 8), JOBS (runs at a time, default 6) and LIMIT (percent, default 2) may be set.
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build}/calibration
seeds=${SEEDS:-1 2 3 4 5 6 7 8}
jobs=${JOBS:-6}
limit=${LIMIT:-2}
options=${*:-+buffers=2 +requesthints +sortbuilt +pairsbuilt}
mkdir -p "$build"

# the as-built cycle model follows the pair phase of release 1.0, so the probes measure that
# release's RTL and benches, taken from the repository's history
release=${RELEASE:-e81573c}
rm -rf "$build/release"
mkdir -p "$build/release"
git -C "$root" archive "$release" designs rtl tb | tar -x -C "$build/release"
export DESIGN_TREE="$build/release"

# both benches with the probes, built once
BUILD_DIR="$build/accounting" sh "$root/model/run_accounting.sh" slice build &
BUILD_DIR="$build/accounting" sh "$root/model/run_accounting.sh" top build &
wait

verilator --binary --timing -j 1 --top-module pcc_perf_tiles -Mdir "$build/model" \
  "$root/model/pcc_slice_ref.sv" "$root/model/pcc_union_ref.sv" "$root/model/pcc_perf_tiles.sv" -o perf \
  > "$build/model.log" 2>&1 || { cat "$build/model.log"; exit 1; }

# the workload runs, JOBS at a time, each timed
rm -f "$build"/*.tiles "$build/times"
running=0
for seed in $seeds; do
  for level in slice top; do
    (
      start=$(date +%s.%N)
      BUILD_DIR="$build/accounting" sh "$root/model/run_accounting.sh" $level +seed=$seed \
        +tiles="$build/$level.$seed.tiles" > "$build/$level.$seed.log" 2>&1
      end=$(date +%s.%N)
      echo "$level $seed $start $end" | awk '{ printf "%s %s %.1f\n", $1, $2, $4 - $3 }' >> "$build/times"
    ) &
    running=$((running + 1))
    if [ $running -ge $jobs ]; then
      wait
      running=0
    fi
  done
done
wait

# the model on the same tiles
for seed in $seeds; do
  for level in slice top; do
    "$build/model/perf" $options +tilefile="$build/$level.$seed.tiles" > "$build/$level.$seed.model" 2>&1 || true
  done
done

status=0
printf '%-6s %4s  %-26s %4s %7s %7s %7s  %s\n' bench seed slice tile RTL model error causes
for seed in $seeds; do
  for level in slice top; do
    grep -q 'BENCH PASS' "$build/$level.$seed.log" || { echo "$level seed $seed: the bench did not pass"; status=1; }
    grep -q ' 0 failed' "$build/$level.$seed.model" || { grep MISMATCH "$build/$level.$seed.model"; status=1; }
    awk -v bench=$level -v seed=$seed -v limit=$limit '
      # RTL phases 5 and 6, and the stream causes in tile order for each slice
      /^ACCOUNT .*u_seq.u_account tile [0-9]+ ingest/ {
        slice = $2; sub(/\.u_seq\.u_account$/, "", slice)
        for (i = 3; i < NF; i++) if ($i == "tile") tile = $(i + 1)
        for (i = 3; i < NF; i++) if ($i == "pairs") rtl[slice, tile] = $(i + 1) + $(i + 3)
        order[++tiles] = slice SUBSEP tile
      }
      /^ACCOUNT .*u_pair_stream.* pairs / {
        slice = $2; sub(/\.u_pair_stream.*$/, "", slice)
        n = streams[slice]++
        causes[slice, n] = $8 " " $6 " " $14 " " $16 " " $18 " " $20 " " $22 " " $24 " " $26 " " $28
      }
      /^MODEL / {
        model[$2, $4] = $12
        mine[$2, $4] = $14 " " $16 " " $22 " " $24 " " $26 " " $28 " " $30 " " $32 " " $34 " " $36
      }
      END {
        worst = 0
        for (t = 1; t <= tiles; t++) {
          split(order[t], key, SUBSEP)
          if (!((key[1], key[2]) in model)) {
            printf "%-6s %4s  %-26s %4s %7d %7s\n", bench, seed, key[1], key[2], rtl[order[t]], "none"
            failed = 1
            continue
          }
          error = 100 * (model[order[t]] - rtl[order[t]]) / rtl[order[t]]
          size = error < 0 ? -error : error
          if (size > worst) worst = size
          if (size > limit) failed = 1
          same = (causes[key[1], key[2]] == mine[order[t]]) ? "equal" : "differ"
          printf "%-6s %4s  %-26s %4s %7d %7d %6.2f%%  %s\n", bench, seed, key[1], key[2], rtl[order[t]], model[order[t]], error, same
        }
        printf "%-6s %4s  %d tiles, largest error %.2f%%\n", bench, seed, tiles, worst
        exit failed
      }' "$build/$level.$seed.log" "$build/$level.$seed.model" || status=1
  done
done

echo "run times (s):"
sort -k1,1 -k2,2n "$build/times"
if [ $status -ne 0 ]; then
  echo "calibration FAIL: a tile differs by more than $limit% or a run failed"
else
  echo "calibration PASS: every tile within $limit%"
fi
exit $status
