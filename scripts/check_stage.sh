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

kinds=${4:-setup hold}
for kind in $kinds; do
  value=$(sed -n "s/^flow: $stage ${kind}_wns_ps \(-\?[0-9.]*\)$/\1/p" "$log" | tail -1)
  key="${level}_${stage}_${kind}"
  if [ -z "$value" ]; then
    echo "FAIL $key: the log gives no ${kind}_wns_ps"
    status=1
  elif awk -v v="$value" 'BEGIN { exit !(v >= 0) }'; then
    echo "PASS $key: worst slack $value ps"
  elif [ -f "$pending" ] && grep -q "^$key[[:space:]]" "$pending"; then
    echo "OPEN $key: worst slack $value ps, listed in $pending"
  else
    echo "FAIL $key: worst slack $value ps, not listed in $pending"
    status=1
  fi
done
exit $status
