#!/bin/sh
# Route watcher cases
# Each case writes pass reports with the given marker counts beside a
# stand-in router and expects the watcher to stop it, or to let it end.
set -u
work=${ROUTE_WATCH_TESTS:-build/checks/tests/route_watch}
export ROUTE_WATCH_POLL=1 ROUTE_WATCH_SETTLE=1
passed=0
failed=0

run_case() {
  name=$1
  expect=$2
  shift 2
  dir=$work/$name
  rm -rf $dir
  mkdir -p $dir
  sleep 60 &
  router=$!
  python3 flow/route_watch.py $router $dir/route_drc.rpt 2 > $dir/watch.log 2>&1 &
  watcher=$!

  # Write one pass report every two seconds
  number=1
  for count in "$@"; do
    i=0
    : > $dir/route_drc.rpt-$number.rpt
    while [ $i -lt $count ]; do
      echo "violation type: Short" >> $dir/route_drc.rpt-$number.rpt
      i=$((i + 1))
    done
    number=$((number + 1))
    sleep 2
    kill -0 $router 2>/dev/null || break
  done
  sleep 3
  kill $router 2>/dev/null
  wait $watcher
  status=$?
  if { [ $expect = stop ] && [ $status -ne 0 ] && grep -q "stopping the router" $dir/watch.log; } ||
     { [ $expect = run ] && [ $status -eq 0 ]; }; then
    echo "route_watch test: PASS $name ($expect)"
    passed=$((passed + 1))
  else
    echo "route_watch test: FAIL $name: expected $expect, watcher exit $status (see $dir/watch.log)"
    failed=$((failed + 1))
  fi
}

run_case falling run 400 200 100 50 10
run_case stalled stop 400 120 130 125 118
run_case rising stop 60 70 80 90

echo "route_watch test: $passed passed, $failed failed"
[ $failed -eq 0 ]
