#!/bin/sh
# Check each mode's constraints against the globally placed design:
# every name matches, and check_setup finds nothing
set -u
constraints=${1:-constraints}
shift
modes=${*:-func bist shift flow}
logs=${CHECK_LOGS:-build/flow/place_global}
mkdir -p $logs
for mode in $modes; do
  log=$logs/check_$mode.log
  if ! CONSTRAINTS_DIR=$(cd $constraints && pwd) FLOW_MODE=$mode \
      openroad -no_init -threads ${FLOW_THREADS:-4} -exit flow/check_mode.tcl > $log 2>&1; then
    grep -v STA-1140 $log | tail -20
    echo "check_modes: $mode failed"
    exit 1
  fi
  grep "^check_mode" $log
  if grep -E "not found|matches nothing|no .* matched" $log; then
    echo "check_modes: $mode: a constraint matches nothing"
    exit 1
  fi
done
echo "check_modes: every mode clean"
