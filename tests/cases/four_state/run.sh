#!/bin/sh
# Break a copy of the netlist with each case's sed script and expect the
# four-state simulation to fail with the message that the case gives
set -u
base=${FOUR_STATE_BASE:-build/flow/synth/kilgore_rfo.v}
work=${FOUR_STATE_TESTS:-build/checks/tests/four_state}
passed=0
failed=0

for case in tests/cases/four_state/*.sed; do
  name=$(basename $case .sed)
  expect=$(sed -n 's/^# expect: //p' $case)
  rm -rf $work/$name
  mkdir -p $work/$name/netlist
  bad=$work/$name/netlist/kilgore_rfo.v
  if [ ! -r $base ]; then
    echo "four_state test: FAIL $name: cannot read $base"
    failed=$((failed + 1))
    continue
  fi
  sed -f $case $base > $bad
  if cmp -s $base $bad; then
    echo "four_state test: FAIL $name: the edit changed nothing"
    failed=$((failed + 1))
    continue
  fi
  echo "four_state test: $name: $(diff $base $bad | grep -c '^>') lines changed"
  if FOUR_STATE_OUT=$work/$name sh scripts/four_state/run.sh $bad > $work/$name/run.log 2>&1; then
    echo "four_state test: FAIL $name: the check passed a broken netlist (see $work/$name/run.log)"
    failed=$((failed + 1))
  elif grep -qF "$expect" $work/$name/run.log; then
    echo "four_state test: $name fails with \"$expect\" as it should"
    passed=$((passed + 1))
  else
    echo "four_state test: FAIL $name: no \"$expect\" (see $work/$name/run.log)"
    failed=$((failed + 1))
  fi
done

echo "four_state test: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
