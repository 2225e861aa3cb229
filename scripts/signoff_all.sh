#!/usr/bin/env bash
# Full sign-off: every level rebuilt to GDS, the signoff command on each level
# and the project's own checks, each with its fault case. Ends with one
# "N passed, N failed" line.
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
out=build/signoff_all
mkdir -p "$out"
. scripts/steps.sh

# Build
step build_engine   make --no-print-directory engine-eco THREADS="$threads"
step build_top      make --no-print-directory top-eco THREADS="$threads"
step handoff        make --no-print-directory handoff THREADS="$threads"

# The signoff command
# SIGNOFF OPEN exits 0 with every miss on the pending list.
step signoff_engine signoff run signoff/md_engine.toml -j "$threads"
step signoff_top    signoff run signoff/carpo_md.toml -j "$threads"

# Own checks
step checks         make --no-print-directory checks
step check_faults   make --no-print-directory check-faults
step floorplan      make --no-print-directory check-floorplan
step levels         make --no-print-directory levels
step levels_faults  make --no-print-directory levels-faults
step flat_timing    make --no-print-directory flat-timing
step flat_fault     make --no-print-directory flat-timing-fault

summary
