#!/bin/sh
# Plant each deliberate fault in a copy of the design and expect the scan
# shift check to fail on it, traced once in the broken database and once in
# the good one, with the message that the case gives for each
set -u
good=${SCAN_SHIFT_BASE:-build/flow/final/kilgore_rfo.odb}
work=${SCAN_SHIFT_TESTS:-build/checks/tests/scan_shift}
mkdir -p $work
passed=0
failed=0

for case in tests/cases/scan_shift/faults/*.tcl; do
  name=$(basename $case .tcl)
  rm -rf $work/$name
  mkdir -p $work/$name
  bad=$work/$name/kilgore_rfo.odb
  netlist=$work/$name/kilgore_rfo.v
  if ! CASE_IN=$good CASE_OUT=$bad CASE_NETLIST=$netlist CASE_SCRIPT=$case \
      openroad -no_init -threads 2 -exit tests/cases/scan_shift/plant.tcl > $work/$name/plant.log 2>&1; then
    echo "scan_shift test: FAIL $name: the fault could not be planted (see $work/$name/plant.log)"
    failed=$((failed + 1))
    continue
  fi

  for traced in own good; do
    if [ $traced = own ]; then
      expect=$(sed -n 's/^# expect with its own database: //p' $case)
      database=$bad
    else
      expect=$(sed -n 's/^# expect with the good database: //p' $case)
      database=$good
    fi
    log=$work/$name/$traced.log
    echo "scan_shift test: $name, traced in the $traced database"
    if SCAN_SHIFT_OUT=$work/$name/$traced sh scripts/scan_shift/run.sh $netlist $database > $log 2>&1; then
      echo "scan_shift test: FAIL $name: the check passed a broken design (see $log)"
      failed=$((failed + 1))
    elif [ -n "$expect" ] && grep -qF "$expect" $log; then
      echo "scan_shift test: $name fails with \"$expect\" as it should"
      passed=$((passed + 1))
    else
      echo "scan_shift test: FAIL $name: no \"$expect\" (see $log)"
      failed=$((failed + 1))
    fi
  done
done

echo "scan_shift test: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
