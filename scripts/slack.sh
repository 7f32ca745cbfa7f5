#!/bin/bash
# slack of the last stage, setup at the slow corner and hold at the fast one, held to zero unless tb/pending lists the miss
set -eu
level=$1
stage=${2:-3_place}
reports=build/flow/$level/reports/asap7/$level/base
case $stage in
  3_place) settings="STAGE_CLOCKS=ideal STAGE_WIRES=placement" ;;
  *) settings="STAGE_CLOCKS=propagated STAGE_WIRES=extracted" ;;
esac
make --no-print-directory -f flow/flow.mk timing LEVEL="$level" STAGE="$stage" $settings
report=$reports/${stage}_timing.rpt
setup=$(awk '/^worst slack max/ {print $4}' "$report")
hold=$(awk '/^worst slack min/ {print $4}' "$report")
if [ -z "$setup" ] || [ -z "$hold" ]; then
  echo "no worst slack in $report"
  exit 1
fi
echo "$level $stage worst setup slack $setup, worst hold slack $hold"
status=0
for kind in setup hold; do
  value=${!kind}
  if awk -v v="$value" 'BEGIN {exit !(v < 0)}'; then
    key="${level}_${stage}_${kind}_slack"
    if grep -q "^$key " tb/pending; then
      echo "negative $kind slack listed in tb/pending as $key"
    else
      echo "negative $kind slack $value not listed in tb/pending (key $key)"
      status=1
    fi
  fi
done
exit $status
