#!/usr/bin/env bash
# Full sign-off: every level rebuilt to GDS, the signoff command on each level
# and the project's own checks, each with its fault case. Ends with one
# "N passed, N failed" line.
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
# --record renews runs/signoff.csv; --release applies the release bars.
flags=${SIGNOFF_FLAGS:---record}
out=build/signoff_all
mkdir -p "$out"
rm -f "$out"/lane_*.txt
. scripts/steps.sh

# Engine
step build_engine   make --no-print-directory engine-eco THREADS="$threads"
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
    step signoff_engine signoff run signoff/md_engine.toml -j 6 $flags
}
lane engine engine_signoff
step build_top      make --no-print-directory top-eco THREADS="$threads"
join_lanes
stop_unless_built build_top

# Top sign-off beside hand-off and the own checks
# SIGNOFF OPEN exits 0 with every miss on the pending list. By default both
# runs record their figures in runs/signoff.csv, and git shows what moved. A
# release candidate is run with SIGNOFF_FLAGS=--release against the record.
own_checks() {
    step handoff        make --no-print-directory handoff THREADS=4
    step checks         make --no-print-directory checks
    step check_faults   make --no-print-directory check-faults
    step divider_netlist make --no-print-directory check-divider-netlist
    step divider_netlist_fault make --no-print-directory check-divider-netlist-fault
    step floorplan      make --no-print-directory check-floorplan
    step levels         make --no-print-directory levels
    step levels_faults  make --no-print-directory levels-faults
}
lane own own_checks
step signoff_top    signoff run signoff/carpo_md.toml -j "$threads" $flags
join_lanes

# Flat timing reads sign-off's parasitics of both levels.
step flat_timing    make --no-print-directory flat-timing
step flat_fault     make --no-print-directory flat-timing-fault

summary
