#!/bin/bash
# constraints and taps of a placed level, before routing
set -eu
level=$1
stage=${2:-3_place}
results=build/flow/$level/results/asap7/$level/base
make --no-print-directory -f flow/flow.mk def LEVEL="$level" STAGE="$stage"
out=build/signoff/$level.early
signoff run "signoff/$level.toml" --early "$results/$stage.def" --out "$out"
python3 scripts/verdict.py "$out/report.json" PARTIAL
