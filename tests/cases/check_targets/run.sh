#!/bin/sh
# Plant each deliberate fault in a copy of the design and expect the target
# check to fail the check that the case names, which the good design passes.
# The clock figures take two timing sessions and no case touches them, so
# they are left out here.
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
  bad=$work/$name.odb
  if ! grep -q "^check_targets: PASS $expect:" $work/good.log; then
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
  CHECK_ODB=$bad CHECK_OUT=$work/$name CHECK_CLOCK=0 \
    openroad -no_init -threads $threads -exit scripts/check_targets.tcl > $work/$name.log 2>&1
  if grep -q "^check_targets: FAIL $expect:" $work/$name.log; then
    echo "check_targets test: $name fails $expect as it should: $(sed -n "s/^check_targets: FAIL $expect: //p" $work/$name.log)"
    passed=$((passed + 1))
  else
    echo "check_targets test: FAIL $name: no FAIL $expect line (see $work/$name.log)"
    failed=$((failed + 1))
  fi
done

echo "check_targets test: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
