#!/bin/sh
# Build and run the pipeline unit tests: the snoop filter and the top-level smoke test
set -e
cd "$(dirname "$0")/../.."
out=build/pipeline/unit
mkdir -p "$out"

# The tracker's clock gates instantiate the kit's ICG cell, which Verilator needs a model of
icg_model=${ICG_MODEL:-models/ICGx1_ASAP7_75t_L.v}
if [ ! -f "$icg_model" ]; then
  echo "run_pipeline: $icg_model is missing, so the smoke test cannot build"
  exit 1
fi

packages="rtl/rfo_pkg.sv rtl/rfo_ecc_pkg.sv rtl/rfo_pipe_pkg.sv"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

echo "run_pipeline: building the filter test"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module rfo_filter_tb \
  -Mdir "$out/filter" $packages rtl/rfo_mbist_collar.sv rtl/rfo_sram_sp.sv rtl/rfo_filter.sv \
  models/fakeram_256x64.v models/fakeram7_256x32.v tests/unit/rfo_filter_tb.sv > "$out/filter_build.log" 2>&1
"$out/filter/Vrfo_filter_tb" | tee "$out/filter.log"
grep -q "^BENCH PASS" "$out/filter.log"

echo "run_pipeline: building the smoke test"
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module kilgore_rfo_smoke_tb \
  -Mdir "$out/smoke" $files models/fake*.v "$icg_model" tests/unit/kilgore_rfo_smoke_tb.sv > "$out/smoke_build.log" 2>&1
"$out/smoke/Vkilgore_rfo_smoke_tb" | tee "$out/smoke.log"
grep -q "^BENCH PASS" "$out/smoke.log"
echo "run_pipeline: both tests pass"
