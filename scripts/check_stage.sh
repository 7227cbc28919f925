#!/bin/bash
set -uo pipefail
level=$1
stage=$2
log=$3
pending=signoff/pending
status=0

if [ ! -f "$log" ]; then
  echo "FAIL $level $stage: no log $log"
  exit 1
fi

# setup and hold must not be negative, and the router must leave no marker
kinds=${4:-setup hold}
for kind in $kinds; do
  if [ "$kind" = drc ]; then
    figure=router_markers
  else
    figure=${kind}_wns_ps
  fi
  value=$(sed -n "s/^flow: $stage $figure \(-\?[0-9.]*\)$/\1/p" "$log" | tail -1)
  key="${level}_${stage}_${kind}"
  if [ -z "$value" ]; then
    echo "FAIL $key: the log gives no $figure"
    status=1
  elif [ "$kind" = drc ] && [ "$value" = 0 ]; then
    echo "PASS $key: no router marker"
  elif [ "$kind" != drc ] && awk -v v="$value" 'BEGIN { exit !(v >= 0) }'; then
    echo "PASS $key: worst slack $value ps"
  elif [ -f "$pending" ] && grep -q "^$key[[:space:]]" "$pending"; then
    echo "OPEN $key: $figure $value, listed in $pending"
  else
    echo "FAIL $key: $figure $value, not listed in $pending"
    status=1
  fi
done
exit $status
