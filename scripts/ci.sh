#!/bin/bash
# Checks that every landing must pass. Each step prints PASS or FAIL; the last
# line counts them.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# the verdict of a sign-off run with --only: PARTIAL or OPEN passes, FAIL and ERROR do not
signoff_only() {
  local level=$1
  local checks=$2
  local out=build/signoff/$level.$3
  shift 3
  signoff run "signoff/$level.toml" --only "$checks" --out "$out" "$@" || return 1
  python3 scripts/verdict.py "$out/report.json" PASS OPEN PARTIAL
}

flow() {
  make --no-print-directory -f flow/flow.mk "$@"
}

step lock signoff lock
# mutants join once every bench run passes: a mutant is only caught against a passing bench
for level in pcc_slice pcc_top; do
  step "$level-function" signoff_only "$level" lock,design,bench,goals function
done

step pcc_slice-route flow route LEVEL=pcc_slice
step pcc_slice-early bash scripts/early.sh pcc_slice
step pcc_slice-slack bash scripts/slack.sh pcc_slice 5_route
step pcc_slice-floorplan flow check-floorplan LEVEL=pcc_slice
step pcc_slice-eqcheck flow eqcheck LEVEL=pcc_slice

step pcc_top-place flow place LEVEL=pcc_top
step pcc_top-early bash scripts/early.sh pcc_top
step pcc_top-slack bash scripts/slack.sh pcc_top
step pcc_top-floorplan flow check-floorplan LEVEL=pcc_top

if [ -n "$failures" ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
