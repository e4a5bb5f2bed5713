#!/bin/sh
# Plant each deliberate fault in a copy of the design and expect the target
# check to fail the check that the case names. A case without clock figures
# leaves out the two timing sessions, and the good design must pass its
# check. A case with them must name its planted instance in the failure.
set -u
good=${CHECK_TARGETS_BASE:-build/flow/final/kilgore_rfo.odb}
work=${CHECK_TARGETS_TESTS:-build/checks/tests/check_targets}
threads=${FLOW_THREADS:-2}
mkdir -p $work
passed=0
failed=0

CHECK_ODB=$good CHECK_OUT=$work/good CHECK_CLOCK=0 \
  openroad -no_init -threads $threads -exit scripts/check_targets.tcl > $work/good.log 2>&1

for case in tests/cases/check_targets/faults/*.tcl; do
  name=$(basename $case .tcl)
  expect=$(sed -n 's/^# expect: //p' $case)
  naming=$(sed -n 's/^# naming: //p' $case)
  bad=$work/$name.odb
  clock=0
  [ -n "$naming" ] && clock=1
  if [ $clock = 0 ] && ! grep -q "^check_targets: PASS $expect:" $work/good.log; then
    echo "check_targets test: FAIL $name: the good design does not pass $expect (see $work/good.log)"
    failed=$((failed + 1))
    continue
  fi
  if ! CASE_IN=$good CASE_OUT=$bad CASE_SCRIPT=$case \
      openroad -no_init -threads $threads -exit tests/cases/check_targets/plant.tcl > $work/$name.plant.log 2>&1; then
    echo "check_targets test: FAIL $name: the fault could not be planted (see $work/$name.plant.log)"
    failed=$((failed + 1))
    continue
  fi
  CHECK_ODB=$bad CHECK_OUT=$work/$name CHECK_CLOCK=$clock \
    openroad -no_init -threads $threads -exit scripts/check_targets.tcl > $work/$name.log 2>&1
  line=$(grep "^check_targets: FAIL $expect:" $work/$name.log)
  if [ -n "$line" ] && { [ -z "$naming" ] || echo "$line" | grep -qF "$naming"; }; then
    echo "check_targets test: $name fails $expect as it should: ${line#*$expect: }"
    passed=$((passed + 1))
  else
    echo "check_targets test: FAIL $name: no FAIL $expect line${naming:+ naming $naming} (see $work/$name.log)"
    failed=$((failed + 1))
  fi
done

echo "check_targets test: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
