#!/usr/bin/env bash
# Full sign-off of one part: every level rebuilt to GDS, the signoff command on
# each level and the project's own checks, each with its fault case. Ends with
# one "N passed, N failed" line. PART=lanes2 (default) is the released block,
# PART=lanes4 the speed grade.
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
# --record renews runs/signoff.csv; --release applies the release bars.
flags=${SIGNOFF_FLAGS:---record}
part=${PART:-lanes2}
case $part in
    lanes2) suffix= ;;
    lanes4) suffix=_lanes4 ;;
    *) echo "PART is lanes2 or lanes4, not $part"; echo "0 passed, 1 failed"; exit 1 ;;
esac
engine=md_engine$suffix
top=carpo_md$suffix
out=build/signoff_all$suffix
mkdir -p "$out"
rm -f "$out"/lane_*.txt
. scripts/steps.sh

# Every report of the run names the commit and the state of the tree at its
# start, before the run has written any of them.
export CARPO_RUN_COMMIT=$(CARPO_RUN_COMMIT= scripts/run_commit.sh)
echo "$part at commit $CARPO_RUN_COMMIT"

part_make() {
    make --no-print-directory PART=$part "$@"
}

# Engine
step build_engine   part_make engine-eco THREADS="$threads"
# Later steps would only rebuild what failed.
stop_unless_built() {
    case " $failures " in *" $1 "*) ;; *) return ;; esac
    echo "$1 failed, so the later steps were not run"
    summary
    exit 1
}
stop_unless_built build_engine

# Top build beside the engine's sign-off
# The top reads only the engine's views, so the engine's signoff run goes on
# at six jobs while the top is built.
engine_signoff() {
    step signoff_engine signoff run signoff/$engine.toml -j 6 $flags
}
lane engine engine_signoff
step build_top      part_make top-eco THREADS="$threads"
join_lanes
stop_unless_built build_top

# Top sign-off beside hand-off and the own checks
# SIGNOFF OPEN exits 0 with every miss on the pending list. By default both
# runs record their figures in runs/signoff.csv, and git shows what moved. A
# release candidate is run with SIGNOFF_FLAGS=--release against the record.
own_checks() {
    step handoff        part_make handoff THREADS=4
    if [ $part != lanes2 ]; then
        step pin_order       part_make check-pin-order
        step pin_order_fault part_make check-pin-order-fault
    fi
    step checks         part_make checks
    step check_faults   part_make check-faults
    step divider_netlist part_make check-divider-netlist
    step divider_netlist_fault part_make check-divider-netlist-fault
    step floorplan      part_make check-floorplan
    step levels         part_make levels
    step levels_faults  part_make levels-faults
}
lane own own_checks
step signoff_top    signoff run signoff/$top.toml -j "$threads" $flags
join_lanes

# Flat timing reads sign-off's parasitics of both levels.
step flat_timing    part_make flat-timing
step flat_fault     part_make flat-timing-fault

summary
