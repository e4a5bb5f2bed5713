#!/bin/sh
# Worst setup path before and after the release 1.1 ECO

set -e
build=${BUILD:-build}
out=${ANALYSIS_OUT:-$build/analysis/eco_path}
threads=${ANALYSIS_THREADS:-3}
here=$(dirname "$0")

export ANALYSIS_MODE=func CONSTRAINTS_DIR=$(pwd)/constraints
export PATH_FROM=${PATH_FROM:-'u_issue/rd_op[17]$_SDFF_PN0_'}
export PATH_TO=${PATH_TO:-'u_filter/dc_difference[4][6]$_SDFF_PN0_/D'}
export ECO_CELLS=$build/eco/place/new_cells.txt

# Time the path on each database with the SPEF that sign-off extracted for it
for side in start final; do
  case $side in
    start) odb=$build/flow/final/kilgore_rfo.odb; spef=$build/signoff/kilgore_rfo/parasitics/SS.spef ;;
    final) odb=$build/eco/final/kilgore_rfo.odb; spef=$build/signoff/kilgore_rfo_eco/parasitics/SS.spef ;;
  esac
  echo "eco_path: timing $odb with $spef"
  mkdir -p "$out/$side"
  ANALYSIS_ODB=$odb ANALYSIS_SPEF=$spef ANALYSIS_OUT=$out/$side \
    openroad -no_init -no_splash -threads "$threads" -exit "$here/path_delays.tcl" > "$out/$side.log" 2>&1 \
    || { echo "eco_path: the $side session failed, see $out/$side.log"; exit 1; }
  grep -E 'FLW-097[2-6]' "$out/$side.log"
done

# Set the stages side by side
echo "eco_path: comparing the two paths"
python3 "$here/path_compare.py" --start "$out/start" --final "$out/final" \
  --start-def "$build/flow/final/kilgore_rfo.def" --final-def "$build/eco/final/kilgore_rfo.def" \
  --rerouted "$build/eco/route/all_rerouted.txt" --start-clock-pin "${PATH_FROM}/CLK" \
  --out "$out/compare.txt"
