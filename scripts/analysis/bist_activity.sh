#!/bin/sh
# BIST activity simulation on the RTL

set -u
out=${1:-build/analysis}/bist
mkdir -p $out

fail() {
  echo "bist_activity: FAIL $*"
  exit 1
}

# Take the sources in the order of design.json
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the sources from design.json"

echo "bist_activity: compiling the RTL in Verilator"
timeout 900 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
    --top-module bist_activity_tb -Mdir $out/obj \
    $sources scripts/scan_shift/icg.v models/*.v scripts/analysis/bist_activity_tb.sv > $out/compile.log 2>&1 \
  || fail "Verilator could not compile (see $out/compile.log)"

echo "bist_activity: running"
timeout 900 $out/obj/Vbist_activity_tb > $out/run.log 2>&1 || fail "the simulation stopped (see $out/run.log)"
grep '^bist_activity:' $out/run.log
grep -q '^bist_activity: finished' $out/run.log || fail "the run did not finish (see $out/run.log)"
