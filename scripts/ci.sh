#!/usr/bin/env bash
# Runs the CI steps in order, each with its own log under build/ci, and ends
# with one "N passed, N failed" line. A step that cannot run counts as failed.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/lane_*.txt
. scripts/steps.sh

# A signoff run passes when it exits 0 and its verdict is PARTIAL or PASS.
signoff_step() {
    signoff "$@" || return 1
}

cases_match() {
    rm -rf "$out/cases"
    python3 model/gen_cases.py --out "$out/cases" || return 1
    local case
    for case in "$out"/cases/*; do
        diff -r "$case" "tests/cases/$(basename "$case")" || return 1
    done
}

ENGINE_PLACED=build/md_engine/results/asap7/md_engine/base/3_place.odb
TOP_SYNTH=build/carpo_md/results/asap7/carpo_md/base/1_2_yosys.v

step model          python3 model/test_model.py
step cases          cases_match

# The speed grade's design and bench beside the released block's function
# checks. They read only the RTL and the cases, and take a few minutes.
speed_grade() {
    step function_top_lanes4    signoff_step run signoff/carpo_md_lanes4.toml --only lock,design,bench,coverage,mutants -j 4 \
        --out "$out/function_carpo_md_lanes4"
    step function_engine_lanes4 signoff_step run signoff/md_engine_lanes4.toml --only design,bench,coverage,mutants -j 4 \
        --out "$out/function_md_engine_lanes4"
}
lane lanes4 speed_grade
step function_top   signoff_step run signoff/carpo_md.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/function_carpo_md"
step function_engine signoff_step run signoff/md_engine.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/function_md_engine"
join_lanes

# The simulation checks read only the RTL, so they run beside the flow.
simulation_checks() {
    step checks         make --no-print-directory checks
    step check_faults   make --no-print-directory check-faults
}
lane simulation simulation_checks
step engine_place   make --no-print-directory engine-place
step early_engine   signoff_step run signoff/md_engine.toml --early "$ENGINE_PLACED" -j 8 --out "$out/early_md_engine"
step top_synth      make --no-print-directory top-synth ENGINE_VIEW_SOURCE=3_place
step early_top      signoff_step run signoff/carpo_md.toml --early "$TOP_SYNTH" -j 8 --out "$out/early_carpo_md"
step floorplan      make --no-print-directory check-floorplan-engine
step floorplan_bad  make --no-print-directory check-floorplan-bad
join_lanes

summary
