#!/bin/sh
# Break a copy of the constraints in each case's way and expect the mode
# check to fail with the case's message
set -u
work=build/flow/tests/check_modes
passed=0
failed=0
for case in tests/cases/check_modes/*.sed; do
  name=$(basename $case .sed)
  expect=$(sed -n 's/^# expect: //p' $case)
  file=$(sed -n 's/^# file: //p' $case)
  mode=$(sed -n 's/^# mode: //p' $case)
  rm -rf $work/$name
  mkdir -p $work/$name
  cp constraints/*.sdc $work/$name/
  sed -i -f $case $work/$name/$file
  if cmp -s constraints/$file $work/$name/$file; then
    echo "check_modes test: FAIL $name: the edit changed nothing"
    failed=$((failed + 1))
    continue
  fi
  if CHECK_LOGS=$work/$name sh flow/check_modes.sh $work/$name $mode > $work/$name/run.log 2>&1; then
    echo "check_modes test: FAIL $name: the check passed broken constraints"
    failed=$((failed + 1))
  elif grep -q "$expect" $work/$name/run.log; then
    echo "check_modes test: $name fails with \"$expect\" as it should"
    passed=$((passed + 1))
  else
    echo "check_modes test: FAIL $name: no \"$expect\" (see $work/$name/run.log)"
    failed=$((failed + 1))
  fi
done
echo "check_modes test: $passed passed, $failed failed"
[ $failed -eq 0 ]
