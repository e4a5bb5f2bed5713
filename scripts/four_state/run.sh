#!/bin/sh
# Four-state reset simulation

set -u
out=${FOUR_STATE_OUT:-build/checks/four_state}
limit=${FOUR_STATE_TIMEOUT:-300}
final_odb=build/flow/final/kilgore_rfo.odb
# Reset at the specification's minimum of two cycles, and longer
resets="2 16"

# Run the synthesized and the final netlist unless others are named
if [ $# -eq 0 ]; then
  set -- build/flow/synth/kilgore_rfo.v build/flow/final/kilgore_rfo.v
fi
mkdir -p $out
start=$(date +%s)
failed=0
passed=0

fail() {
  echo "four_state: FAIL $*"
  failed=$((failed + 1))
}

# Build the cell models
if ! sh scripts/four_state/asap7_cells.sh $out/asap7_cells.v; then
  echo "four_state: FAIL the cell models could not be built"
  exit 1
fi

for netlist in "$@"; do
  label=$(basename $(dirname $netlist))
  work=$out/$label
  mkdir -p $work

  # Write the final netlist from its database when the flow has not
  if [ ! -r $netlist ] && [ $netlist = build/flow/final/kilgore_rfo.v ] && [ -r $final_odb ]; then
    echo "four_state: $netlist is missing, writing it from $final_odb"
    printf 'read_db %s\nwrite_verilog %s\n' $final_odb $work/kilgore_rfo.v > $work/write_netlist.tcl
    if ! openroad -no_init -threads 2 -exit $work/write_netlist.tcl > $work/write_netlist.log 2>&1; then
      fail "$label: openroad could not write the netlist (see $work/write_netlist.log)"
      continue
    fi
    netlist=$work/kilgore_rfo.v
  fi
  if [ ! -r $netlist ]; then
    fail "$label: cannot read $netlist"
    continue
  fi

  # Compile the netlist with the cells and the macro models
  echo "four_state: $label: compiling $netlist"
  compiled=$(date +%s)
  if ! iverilog -g2012 -s four_state_tb -o $work/sim scripts/four_state/four_state_tb.sv $netlist \
      $out/asap7_cells.v models/*.v > $work/compile.log 2>&1; then
    fail "$label: Icarus could not compile the netlist (see $work/compile.log)"
    continue
  fi
  echo "four_state: $label: compiled in $(( $(date +%s) - compiled )) s"

  for cycles in $resets; do
    log=$work/reset_$cycles.log
    began=$(date +%s)
    timeout $limit vvp -n $work/sim +reset_cycles=$cycles > $log 2>&1
    status=$?
    seconds=$(( $(date +%s) - began ))
    grep '^four_state:' $log | sed "s/^four_state:/four_state: $label, reset $cycles:/"
    if [ $status -eq 124 ]; then
      fail "$label, reset $cycles: timed out after $limit s"
    elif [ $status -ne 0 ]; then
      fail "$label, reset $cycles: the simulator stopped with status $status (see $log)"
    elif ! grep -q '^four_state: PASS' $log; then
      fail "$label, reset $cycles: no PASS in $log"
    else
      echo "four_state: $label, reset $cycles: passed in $seconds s"
      passed=$((passed + 1))
    fi
  done
done

echo "four_state: $passed runs passed, $failed failed, $(( $(date +%s) - start )) s"
if [ $failed -ne 0 ] || [ $passed -eq 0 ]; then
  echo "four_state: FAIL"
  exit 1
fi
echo "four_state: PASS"
