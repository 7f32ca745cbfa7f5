#!/bin/bash
# Checks that every landing must pass. Three tracks run side by side: the function
# checks, coverage and mutants of each level, and the layout of both levels with the checks on
# it. Each step prints PASS or FAIL; the last line counts them.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status

FLOW_THREADS=${FLOW_THREADS:-6}
SIGNOFF_CORES=${SIGNOFF_CORES:-4}
export FLOW_THREADS

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee build/ci/$name.status
  else
    {
      echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
      tail -25 "$log" | sed 's/^/    /'
    } | tee build/ci/$name.status
  fi
}

# the verdict of a sign-off run with --only: PARTIAL or OPEN passes, FAIL and ERROR do not
signoff_only() {
  local level=$1
  local checks=$2
  local out=build/signoff/$level.$3
  shift 3
  signoff run "signoff/$level.toml" --only "$checks" -j "$SIGNOFF_CORES" --out "$out" "$@" || return 1
  python3 scripts/verdict.py "$out/report.json" PASS OPEN PARTIAL
}

flow() {
  make --no-print-directory -f flow/flow.mk "$@"
}

function_track() {
  local level=$1
  step "$level-function" signoff_only "$level" lock,design,bench function
  step "$level-coverage" signoff_only "$level" coverage coverage
  step "$level-mutants" signoff_only "$level" mutants mutants
}

layout_track() {
  step pcc_slice-final flow final LEVEL=pcc_slice
  step pcc_slice-goals signoff_only pcc_slice bench,placement,goals goals
  step pcc_slice-early bash scripts/early.sh pcc_slice
  step pcc_slice-slack bash scripts/slack.sh pcc_slice 6_final
  step pcc_slice-floorplan flow check-floorplan LEVEL=pcc_slice STAGE=6_final
  step pcc_slice-equivalence flow equivalence LEVEL=pcc_slice STAGE=6_final
  step pcc_slice-scan bash scripts/scan_shift.sh pcc_slice
  step pcc_slice-xcheck bash scripts/xcheck.sh pcc_slice synth

  step pcc_top-final flow final LEVEL=pcc_top
  step pcc_top-goals signoff_only pcc_top bench,placement,goals goals
  step pcc_top-early bash scripts/early.sh pcc_top
  step pcc_top-slack bash scripts/slack.sh pcc_top 6_final
  step pcc_top-floorplan flow check-floorplan LEVEL=pcc_top STAGE=6_final
  step pcc_top-equivalence flow equivalence LEVEL=pcc_top STAGE=6_final
  step pcc_top-scan bash scripts/scan_shift.sh pcc_top
  step pcc_top-xcheck bash scripts/xcheck.sh pcc_top synth
}

step lock signoff lock
step reset-budget tclsh scripts/reset_budget.tcl constraints/pcc_slice_func.sdc constraints/pcc_top_func.sdc
function_track pcc_slice &
function_track pcc_top &
layout_track &
wait

passed=$(grep -l "^PASS" build/ci/*.status | wc -l)
failed=$(grep -l "^FAIL" build/ci/*.status | wc -l)
if [ "$failed" -gt 0 ]; then
  echo "failed: $(grep -l "^FAIL" build/ci/*.status | xargs -n1 basename | sed 's/.status$//' | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 24 ]
