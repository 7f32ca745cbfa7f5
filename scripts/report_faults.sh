#!/bin/bash
# usage: scripts/report_faults.sh REPORT_OUT, after the report targets have run
set -u
reports=${1:-build/reports}
out=$reports/faults
rm -rf "$out" && mkdir -p "$out"
caught=0
missed=0

# each case runs a report script on a bad copy and must fail with the given words
expect_failure() {
  local name=$1
  local words=$2
  shift 2
  if "$@" > "$out/$name.log" 2>&1; then
    echo "MISSED $name: the script passed"
    missed=$((missed + 1))
  elif ! grep -q "$words" "$out/$name.log"; then
    echo "MISSED $name: it failed without '$words':"
    tail -3 "$out/$name.log" | sed 's/^/    /'
    missed=$((missed + 1))
  else
    echo "caught $name: $(grep -m1 "$words" "$out/$name.log")"
    caught=$((caught + 1))
  fi
}

need() {
  [ -e "$1" ] || { echo "report faults: FAIL: run the reports first, $1 is missing"; exit 1; }
}

# flat timing: a stray line in a path report, and a report left out
session=$reports/flat/func_slow
need "$session/figures.tsv"
cp -r "$session" "$out/stray_line"
sed -i '1i unexpected text' "$out/stray_line/boundary_setup.json"
expect_failure flat_stray_line "unparsed line" python3 scripts/flat_timing.py --out "$out/flat.txt" "$out/stray_line"
cp -r "$session" "$out/no_hold"
rm "$out/no_hold/worst_hold.json"
expect_failure flat_missing_report "missing file" python3 scripts/flat_timing.py --out "$out/flat.txt" "$out/no_hold"

cp -r "$session" "$out/no_port_reference"
rm "$out/no_port_reference/port_clk_setup.json"
expect_failure flat_missing_port_reference "missing file" python3 scripts/flat_timing.py --out "$out/flat.txt" "$out/no_port_reference"

cp -r "$session" "$out/no_reference"
grep -v "^reference" "$session/figures.tsv" > "$out/no_reference/figures.tsv"
expect_failure flat_missing_reference "gives no port reference" python3 scripts/flat_timing.py --out "$out/flat.txt" "$out/no_reference"

# clock skew: one slice without registers
cp -r "$session" "$out/no_registers"
grep -v "^register	u_slice3/" "$session/arrivals.tsv" > "$out/no_registers/arrivals.tsv"
expect_failure skew_empty_slice "no register of u_slice3" python3 scripts/clock_skew.py --pin-skew 20 \
  --insertion 650 --block-skew 40 --skew 120 --out "$out/skew.txt" "$out/no_registers"

# clock skew and insertion beyond their limits: one register of the top 60 ps after the
# latest, then one at 700 ps
top_register=$(grep -m1 -P "^register\tu_(?!slice)" "$session/arrivals.tsv" | cut -f2)
macros="fakeram7_256x34 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64"
latest=$(awk -F'\t' '$1 == "register" && $3 !~ /^fake/ && $4 > latest { latest = $4 } END { print latest }' "$session/arrivals.tsv")
cp -r "$session" "$out/late_register"
awk -F'\t' -v OFS='\t' -v pin="$top_register" -v late="$latest" \
  '$2 == pin { $4 = late + 60 } { print }' "$session/arrivals.tsv" > "$out/late_register/arrivals.tsv"
expect_failure skew_over_limit "FAIL: spread over every register" python3 scripts/clock_skew.py --pin-skew 20 \
  --insertion 650 --block-skew 40 --skew 120 --macros "$macros" --out "$out/skew.txt" "$out/late_register"
cp -r "$session" "$out/deep_register"
awk -F'\t' -v OFS='\t' -v pin="$top_register" '$2 == pin { $4 = 700 } { print }' \
  "$session/arrivals.tsv" > "$out/deep_register/arrivals.tsv"
expect_failure insertion_over_limit "FAIL: insertion 700.0 ps over 650" python3 scripts/clock_skew.py --pin-skew 20 \
  --insertion 650 --block-skew 40 --skew 120 --macros "$macros" --out "$out/skew.txt" "$out/deep_register"

# utilization and SLVT share: no core area, and a cell of no known flavor
usage=$reports/usage/pcc_slice.tsv
need "$usage"
grep -v "^core	" "$usage" > "$out/no_core.tsv"
expect_failure utilization_no_core "gives no core" python3 scripts/utilization.py --target 62 \
  --out "$out/utilization.txt" "$out/no_core.tsv"
sed '0,/^master	\([A-Za-z0-9]*\)_ASAP7_75t_R	CORE	/s//master	\1_OTHER	CORE	/' "$usage" > "$out/no_flavor.tsv"
expect_failure slvt_no_flavor "no threshold flavor" python3 scripts/slvt_share.py --limit 32 \
  --out "$out/slvt.txt" "$out/no_flavor.tsv"

# utilization outside its band and SLVT share over its limit: every cell counted twice,
# and ten times the SLVT cells
awk -F'\t' -v OFS='\t' '$1 == "master" && $3 == "CORE" { $4 = 2 * $4 } { print }' "$usage" > "$out/doubled.tsv"
expect_failure utilization_over_target "outside the target" python3 scripts/utilization.py --target 62 --band 6 \
  --out "$out/utilization.txt" "$out/doubled.tsv"
awk -F'\t' -v OFS='\t' '$1 == "master" && $2 ~ /_SL$/ { $4 = 10 * $4 } { print }' "$usage" > "$out/more_slvt.tsv"
expect_failure slvt_over_limit "SLVT share of pcc_slice" python3 scripts/slvt_share.py --limit 32 \
  --out "$out/slvt.txt" "$out/more_slvt.tsv"

# idle power: a run without its idle window, and a stray line in a power report
power=$reports/power/pcc_slice
need "$power/sim.log"
grep -v "^FIGURE idle_end_ns" "$power/sim.log" > "$out/no_idle.log"
expect_failure power_no_window "prints no idle_end_ns" python3 scripts/idle_power.py windows "$out/no_idle.log" "$power/sim.log"
sed '3i unexpected text' "$power/idle.rpt" > "$out/idle.rpt"
expect_failure power_stray_line "unparsed line" python3 scripts/idle_power.py ratio --level pcc_slice --limit 15 \
  --out "$out/power.txt" "$power/busy.rpt" "$out/idle.rpt"

# idle power over its limit: a hundred times the clock power in the idle window
awk '$1 == "Clock" { $5 = sprintf("%e", 100 * $5) } { print }' "$power/idle.rpt" > "$out/idle_clock.rpt"
cp "$power/idle_activity.rpt" "$out/idle_clock_activity.rpt"
expect_failure power_over_limit "of busy, over 15%" python3 scripts/idle_power.py ratio --level pcc_slice --limit 15 \
  --out "$out/power.txt" "$power/busy.rpt" "$out/idle_clock.rpt"

echo "$caught bad inputs caught, $missed missed"
[ "$missed" -eq 0 ]
