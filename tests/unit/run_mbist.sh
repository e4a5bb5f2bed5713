#!/bin/sh
# Memory BIST unit test runs
set -u
cd "$(dirname "$0")/../.."
out=build/mem/unit
mkdir -p "$out"

# Build once
echo "building the memory BIST unit testbench in $out"
if ! verilator --binary --timing -j 2 -Wno-fatal --top-module mbist_tb -Mdir "$out/obj" \
    tests/unit/mbist_tb.sv rtl/rfo_mbist_ctrl.sv rtl/rfo_mbist_collar.sv \
    rtl/rfo_sram_sp.sv rtl/rfo_sram_1r1w.sv rtl/rfo_regs.sv \
    models/fakeram_256x64.v models/fakeram7_256x32.v models/fakeram7_64x28.v \
    models/fakeregfile_64x64.v > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "UNIT FAIL: build"
  exit 1
fi

failed=0

# Run one case: name, then plusargs
run() {
  name=$1
  shift
  log="$out/$name.log"
  "$out/obj/Vmbist_tb" "$@" > "$log" 2>&1
  if grep -q "^BENCH PASS" "$log" && ! grep -q "FAIL\|%Error\|%Fatal" "$log"; then
    echo "pass  $name  $(grep -m 1 '^FIGURE bist_cycles' "$log")"
  else
    echo "FAIL  $name  (see $log)"
    grep "FAIL" "$log" | head -5
    failed=$((failed + 1))
  fi
}

run clean +registers +twice +expect_fail=00000
run sa0_filter3 +bist_fault_0=sa0:g_filter[3].u_sram:17:5 +expect_fail=00008
run sa1_filter12 +bist_fault_0=sa1:g_filter[12].u_sram:255:63 +expect_fail=01000
run tf_up_replacement1 +bist_fault_0=tf_up:g_replacement[1].u_sram:128:31 +expect_fail=20000
run tf_down_payload +bist_fault_0=tf_down:u_payload:63:27 +expect_fail=80000
run cf_words_hint_queue +bist_fault_0=cf_words:u_hint_queue:10:3:40:60:1 +expect_fail=40000
run cf_words_down_filter0 +bist_fault_0=cf_words:g_filter[0].u_sram:200:0:100:0:0 +expect_fail=00001
run cf_bits_filter9 +bist_fault_0=cf_bits:g_filter[9].u_sram:77:7:6 +expect_fail=00200
# Bits 6 and 7 are told apart only when bit 6 falls inside one background element
run cf_bits_filter2 +bist_fault_0=cf_bits:g_filter[2].u_sram:10:6:7 +expect_fail=00004
run cf_bits_filter15 +bist_fault_0=cf_bits:g_filter[15].u_sram:0:5:37 +expect_fail=08000
run cf_bits_replacement0 +bist_fault_0=cf_bits:g_replacement[0].u_sram:255:31:0 +expect_fail=10000
run four_faults +bist_fault_0=sa1:u_payload:0:0 +bist_fault_1=tf_up:g_filter[8].u_sram:3:33 \
  +bist_fault_2=cf_bits:u_hint_queue:63:63:62 +bist_fault_3=cf_words:g_filter[7].u_sram:1:1:0:1:1 \
  +expect_fail=c0180

if [ "$failed" -ne 0 ]; then
  echo "UNIT FAIL: $failed runs failed"
  exit 1
fi
echo "UNIT PASS"
