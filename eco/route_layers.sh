#!/bin/sh
# Releases 1.2 and 1.2.1: route the changed nets in rounds until the
# router's checker finds no marker on a rerouted wire.
#
# The same rounds as release 1.1's eco/route_rounds.sh, with the start
# wires of each later round held through eco/hold_routed.py, which puts
# every segment of a DEF path on its own layer. eco/route_rounds.sh keeps
# eco/hold_wires.py, which puts them all on the path's first layer, so that
# make rebuilds release 1.1's database byte for byte.
#
# Round 1 (eco/route_patch.tcl) routes the changed nets and the start nets
# whose M1 or M2 wires cross the new cells, among the other start wires held
# as fixed wiring. eco/check_route.tcl then runs the router's checker on the
# round's database, where all wires are regular again; each later round holds
# every wire of the previous round's database and routes again the held net
# of each marker that touched a net of the round before. Corner spacing
# markers that are left then get line-end patches on the rerouted wire
# (eco/mend_corners.py), up to three times, each followed by the checker.
#
# Usage: route_layers.sh TECH_LEF PLACE_DIR ROUTE_DIR ROUNDS THREADS
# Writes ROUTE_DIR/routed.odb, rerouted_nets.txt (every net routed in any
# round), rounds.txt (nets and markers by round) and markers.txt (the
# markers on rerouted wires after the last round, which sign-off's routing
# and drc checks then fail on).
set -e
left=
[ $# -eq 5 ] || { echo "route_layers: FAIL usage: route_layers.sh TECH_LEF PLACE_DIR ROUTE_DIR ROUNDS THREADS"; exit 1; }
lef=$1 place=$2 out=$3 rounds=$4 threads=$5
mkdir -p "$out"
: > "$out/rounds.txt"
: > "$out/all_rerouted.txt"

check() {
    dir=$1
    case $dir in *round*) cat "$dir/rerouted_nets.txt" >> "$out/all_rerouted.txt" ;; esac
    ECO_CHECK_DB=$dir/routed.odb ECO_CHECK_REROUTED=$dir/rerouted_nets.txt ECO_CHECK_DIR=$dir/check \
        openroad -no_init -threads "$threads" -exit eco/check_route.tcl > "$dir/check.log" 2>&1 \
        || { tail -20 "$dir/check.log"; echo "route_layers: FAIL the checker stopped in $dir"; exit 1; }
    grep '^eco check:' "$dir/check.log"
    [ -f "$dir/check/release.txt" ] || { echo "route_layers: FAIL no release list in $dir/check"; exit 1; }
    echo "$(basename "$dir"): $(wc -l < "$dir/rerouted_nets.txt") nets routed, $(wc -l < "$dir/check/markers.txt") markers on them, $(wc -l < "$dir/check/release.txt") nets to route again" >> "$out/rounds.txt"
}

round=1
dir=$out/round1
mkdir -p "$dir"
ECO_PLACE_DIR=$place ECO_DIR=$dir openroad -no_init -threads "$threads" -exit eco/route_patch.tcl > "$dir/route.log" 2>&1 \
    || { tail -20 "$dir/route.log"; echo "route_layers: FAIL round 1 stopped"; exit 1; }
grep '^eco:' "$dir/route.log"
check "$dir"

while [ -s "$dir/check/release.txt" ]; do
    if [ "$round" -ge "$rounds" ]; then
        break
    fi
    prev=$dir
    round=$((round + 1))
    dir=$out/round$round
    mkdir -p "$dir"
    printf 'read_db %s\nwrite_def %s\n' "$prev/routed.odb" "$dir/start.def" > "$dir/write_def.tcl"
    openroad -no_init -threads 2 -exit "$dir/write_def.tcl" > "$dir/write_def.log" 2>&1 \
        || { tail -5 "$dir/write_def.log"; echo "route_layers: FAIL no DEF of $prev/routed.odb"; exit 1; }
    : > "$dir/changed_nets.txt"
    python3 eco/hold_routed.py "$lef" "$dir/start.def" "$dir/changed_nets.txt" "$dir/hold.tcl"
    ECO_PLACE_DIR=$place ECO_DIR=$dir ECO_ROUTE_INPUT=$prev/routed.odb ECO_ROUTE_CHANGED=$dir/changed_nets.txt \
        ECO_ROUTE_HOLD=$dir/hold.tcl ECO_ROUTE_RELEASE=$prev/check/release.txt ECO_GUIDE_MARGIN=2 \
        openroad -no_init -threads "$threads" -exit eco/route_patch.tcl > "$dir/route.log" 2>&1 \
        || { tail -20 "$dir/route.log"; echo "route_layers: FAIL round $round stopped"; exit 1; }
    grep '^eco:' "$dir/route.log"
    check "$dir"
done

# Corner spacing markers left on rerouted wires get line-end patches
# (eco/mend_corners.py), and the checker runs again, up to three times
sort -u "$out/all_rerouted.txt" > "$out/rerouted_nets.txt"
mend=0
while [ -s "$dir/check/markers.txt" ] && [ "$mend" -lt 3 ]; do
    mend=$((mend + 1))
    prev=$dir
    dir=$out/mend$mend
    mkdir -p "$dir"
    printf 'read_db %s\nwrite_def %s\n' "$prev/routed.odb" "$dir/start.def" > "$dir/write_def.tcl"
    openroad -no_init -threads 2 -exit "$dir/write_def.tcl" > "$dir/write_def.log" 2>&1 \
        || { tail -5 "$dir/write_def.log"; echo "route_layers: FAIL no DEF of $prev/routed.odb"; exit 1; }
    python3 eco/mend_corners.py "$lef" "$dir/start.def" "$prev/check/markers.txt" "$out/rerouted_nets.txt" \
        "$dir/patched.def" "$dir/patched_nets.txt"
    [ -s "$dir/patched_nets.txt" ] || { dir=$prev; break; }
    python3 eco/copy_wires.py "$dir/patched.def" "$dir/patched_nets.txt" "$dir/copy_wires.tcl"
    ECO_MEND_DB=$prev/routed.odb ECO_MEND_STEPS=$dir/copy_wires.tcl ECO_MEND_NETS=$dir/patched_nets.txt \
        ECO_MEND_OUT=$dir/routed.odb openroad -no_init -threads 2 -exit eco/mend_corners.tcl > "$dir/mend.log" 2>&1 \
        || { tail -20 "$dir/mend.log"; echo "route_layers: FAIL the patches of $dir were not built"; exit 1; }
    grep '^eco mend:' "$dir/mend.log"
    cp "$out/rerouted_nets.txt" "$dir/rerouted_nets.txt"
    check "$dir"
done
left=
[ -s "$dir/check/markers.txt" ] && left=$(wc -l < "$dir/check/markers.txt")

cp "$dir/routed.odb" "$out/routed.odb"
cp "$dir/check/markers.txt" "$out/markers.txt"
if [ -n "$left" ]; then
    # The database is kept so that sign-off can judge it: its routing and
    # drc checks fail on these markers
    echo "route_layers: $round rounds, $(wc -l < "$out/rerouted_nets.txt") nets rerouted; $left markers on rerouted wires are left ($out/markers.txt)"
else
    echo "route_layers: $round rounds, $(wc -l < "$out/rerouted_nets.txt") nets rerouted, no marker on a rerouted wire"
fi
