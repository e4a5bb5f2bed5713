#!/bin/sh
# Plant each deliberate fault in a copy of the placed design and expect the
# floorplan check to fail on it, naming the check that the case gives.
set -u
good=build/flow/place_global/kilgore_rfo.odb
work=build/flow/tests/check_floorplan
threads=${FLOW_THREADS:-4}
mkdir -p $work
passed=0
failed=0

# The good design must pass first
if openroad -no_init -threads $threads -exit scripts/check_floorplan.tcl > $work/good.log 2>&1; then
  echo "check_floorplan test: good design passes"
  passed=$((passed + 1))
else
  echo "check_floorplan test: FAIL the good design does not pass (see $work/good.log)"
  failed=$((failed + 1))
fi

for case in tests/cases/check_floorplan/faults/*.tcl; do
  name=$(basename $case .tcl)
  expect=$(sed -n 's/^# expect: //p' $case)
  bad=$work/$name.odb
  if ! CASE_IN=$good CASE_OUT=$bad CASE_SCRIPT=$case \
      openroad -no_init -threads $threads -exit tests/cases/check_floorplan/plant.tcl > $work/$name.plant.log 2>&1; then
    echo "check_floorplan test: FAIL $name: the fault could not be planted (see $work/$name.plant.log)"
    failed=$((failed + 1))
    continue
  fi
  if CHECK_ODB=$bad openroad -no_init -threads $threads -exit scripts/check_floorplan.tcl > $work/$name.log 2>&1; then
    echo "check_floorplan test: FAIL $name: the check passed a wrong design"
    failed=$((failed + 1))
  elif grep -q "check_floorplan: FAIL $expect:" $work/$name.log; then
    echo "check_floorplan test: $name fails $expect as it should"
    passed=$((passed + 1))
  else
    echo "check_floorplan test: FAIL $name: no FAIL $expect line (see $work/$name.log)"
    failed=$((failed + 1))
  fi
done

echo "check_floorplan test: $passed passed, $failed failed"
[ $failed -eq 0 ]
