#!/bin/sh
# Scan shift simulation

set -u
netlist=${1:-build/flow/final/kilgore_rfo.v}
database=${2:-}
out=${SCAN_SHIFT_OUT:-build/checks/scan_shift}
limit=${SCAN_SHIFT_TIMEOUT:-900}
seed=${SCAN_SHIFT_SEED:-1}
start=$(date +%s)

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

# Trace the chains in the database beside the netlist, else the final one
if [ -z "$database" ]; then
  database=${netlist%.v}.odb
  [ -r $database ] || database=build/flow/final/kilgore_rfo.odb
fi
[ -r $database ] || fail "cannot read the database $database"
mkdir -p $out

# Write the netlist from the database when the flow has not
if [ ! -r $netlist ]; then
  echo "scan_shift: $netlist is missing, writing it from $database"
  printf 'read_db %s\nwrite_verilog %s\n' $database $out/kilgore_rfo.v > $out/write_netlist.tcl
  openroad -no_init -threads 2 -exit $out/write_netlist.tcl > $out/write_netlist.log 2>&1 \
    || fail "openroad could not write the netlist (see $out/write_netlist.log)"
  netlist=$out/kilgore_rfo.v
fi

# Trace the chains in the database
SCAN_ODB=$database SCAN_TABLE=$out/chains.tsv timeout $limit \
  openroad -no_init -threads 2 -exit scripts/scan_shift/trace.tcl > $out/trace.log 2>&1
status=$?
grep '^scan_shift:' $out/trace.log
[ $status -eq 0 ] || fail "the trace stopped with status $status (see $out/trace.log)"
[ $(grep -c '^[0-7]	' $out/chains.tsv) -eq 8 ] || fail "$out/chains.tsv does not hold eight chains"
plusargs=$(awk -F'\t' '/^[0-7]\t/ { printf "+length_%d=%d +invert_%d=%d ", $1, $3, $1, $4 % 2 }' $out/chains.tsv)

# Build cell models from the kit's Liberty, which Verilator takes faster
# than the kit's own Verilog with its primitive tables
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
commands=""
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    for file in $libraries/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*; do
      [ -r $file ] || fail "cannot read the Liberty of $group $vt"
      commands="$commands read_liberty -ignore_miss_func $file;"
    done
  done
done
yosys -q -p "$commands write_verilog -noattr $out/cells.v" > $out/cells.log 2>&1 \
  || fail "Yosys could not build the cell models (see $out/cells.log)"
for vt in R L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/empty.v
done > $out/physical.v

# Compile the netlist with the cells and the macro models. Optimising the
# C++ would take minutes longer than the whole shift.
echo "scan_shift: compiling $netlist in Verilator"
began=$(date +%s)
timeout $limit verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module scan_shift_tb -Mdir $out/obj \
    $(pwd)/scripts/scan_shift/scan_shift_tb.sv $(realpath $netlist) $(realpath $out/cells.v) \
    $(realpath $out/physical.v) $(pwd)/scripts/scan_shift/icg.v $(pwd)/models/*.v > $out/compile.log 2>&1 \
  || fail "Verilator could not compile the netlist (see $out/compile.log)"
echo "scan_shift: compiled in $(( $(date +%s) - began )) s"

# Shift
began=$(date +%s)
timeout $limit $out/obj/Vscan_shift_tb $plusargs +seed=$seed > $out/shift.log 2>&1
status=$?
grep '^scan_shift:' $out/shift.log
walltime=$(sed -n 's/.*\$finish.*walltime \([0-9.]*\) s.*/\1/p' $out/shift.log)
echo "scan_shift: simulated in ${walltime:-$(( $(date +%s) - began ))} s, $(( $(date +%s) - start )) s in all"
[ $status -ne 124 ] || fail "the simulation timed out after $limit s"
[ $status -eq 0 ] || fail "the simulator stopped with status $status (see $out/shift.log)"
grep -q '^scan_shift: PASS' $out/shift.log || fail "no PASS in $out/shift.log"
echo "scan_shift: PASS"
