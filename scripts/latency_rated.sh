#!/bin/bash
# The latency run with its first picture also at exactly the rated input of
# each LANES value (a beat of two candidates every 2 * ceil(16 / LANES) core
# cycles), without waiting for the engine's queue to drain. The other inputs
# play as in the bench's own run. A miss listed in signoff/pending as
# latency_rated_backlog is reported as OPEN. A listed row with no miss, an
# input without its figure, or a run that cannot be judged fails the check.
# TOP_LEVEL and RTL_DEFINES select the part (scripts/part.sh), and LANES is
# set by the define CARPO_LANES in each run.
set -u
cd "$(dirname "$0")/.."
. scripts/part.sh
. scripts/latency_verdict.sh

source_root=${CHECK_ROOT:-.}
build_root=${CHECK_BUILD:-build/checks/latency_rated}
pending=${CHECK_PENDING:-signoff/pending}

fail() {
    echo "FAIL latency_rated: $*"
    exit 1
}

problem=$(part_problem)
test -z "$problem" || fail "$problem"
for tool in verilator timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
adapter=$(bench_adapter)

cases=$latency_cases
names=$latency_names

for file in $source_root/tb/carpo_md_tb.sv $source_root/rtl/engine/md_engine.v tests/models/asap7_cells.v $adapter; do
    test -f $file || fail "$file missing"
done
for case in $cases; do
    test -f $source_root/tests/cases/$case/cfg.hex || fail "$source_root/tests/cases/$case/cfg.hex missing"
done
# Without the define every run would be at the default of 2 lanes.
grep -q '`CARPO_LANES' $source_root/rtl/engine/md_engine.v || fail "md_engine does not read CARPO_LANES"
defines=$(name_defines)

missed=""
for lanes in 2 4 6; do
    pace=$((2 * ((16 + lanes - 1) / lanes)))
    build=$build_root/lanes$lanes
    rm -rf $build
    mkdir -p $build
    if ! timeout 200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
            $defines -DCARPO_LANES=$lanes \
            -I$source_root/rtl/top -I$source_root/rtl/engine -I$source_root/rtl/lib --Mdir $build/obj \
            --top-module carpo_md_tb -o bench \
            $source_root/tb/carpo_md_tb.sv $adapter $source_root/rtl/*/*.v tests/models/asap7_cells.v > $build/build.log 2>&1; then
        tail -20 $build/build.log
        fail "build at LANES = $lanes failed (see $build/build.log)"
    fi
    timeout 60 $build/obj/bench +test=latency +rated=$pace +max_errors=100000 +cases=$source_root/tests/cases +period_ns=1.111 > $build/run.log 2>&1
    test $? -eq 124 && fail "time-out at LANES = $lanes"
    echo "LANES $lanes, a beat every $pace core cycles (bound 32):"
    for name in $names ""; do
        key=cu_latency_${name:+${name}_}cycles
        figure=$(awk -v name=$key '$1 == "FIGURE" && $2 == name { print $3 }' $build/run.log)
        [[ "$figure" =~ ^[0-9]+$ ]] || fail "no $key figure at LANES = $lanes"
        printf '  %-36s %4s\n' $key $figure
    done
    if grep -q "^BENCH PASS" $build/run.log; then
        test "$figure" -gt 32 && fail "BENCH PASS with cu_latency_cycles $figure at LANES = $lanes"
    elif latency_only_errors $build/run.log; then
        missed="$missed $lanes"
    else
        grep "^ERROR" $build/run.log | head -3
        fail "BENCH FAIL at LANES = $lanes on more than latency"
    fi
done

latency_verdict latency_rated "$missed" $pending
