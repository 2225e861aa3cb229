#!/bin/bash
# Latency run of the top-level testbench at LANES = 2, 4 and 6 (Verilator)
# Every input of the run must print its figure, or the check fails.
# CHECK_ROOT names another copy of the project to check (default: this checkout).
# TOP_LEVEL and RTL_DEFINES select the part (scripts/part.sh); LANES is set by
# the define CARPO_LANES in each run.
set -u
cd "$(dirname "$0")/.."
. scripts/part.sh
. scripts/latency_verdict.sh

source_root=${CHECK_ROOT:-.}
build_root=${CHECK_BUILD:-build/checks}
threads=${THREADS:-4}
pending=${CHECK_PENDING:-signoff/pending}

fail() {
    echo "FAIL lanes_latency: $*"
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
    case $case in
        latency_spaced* | latency_fixed* | latency_single_256x8 | latency_*_mix_256x* | latency_single_mix_3840x8)
            test -f $source_root/tests/cases/$case/pace.hex || fail "$source_root/tests/cases/$case/pace.hex missing" ;;
    esac
done
# Without the define every run would be at the default of 2 lanes.
grep -q '`CARPO_LANES' $source_root/rtl/engine/md_engine.v || fail "md_engine does not read CARPO_LANES"
defines=$(name_defines)

failed=0
missed=""
declare -A figures
verdicts=""

for lanes in 2 4 6; do
    build=$build_root/lanes$lanes
    rm -rf $build
    mkdir -p $build

    # Build
    if ! timeout 100 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $threads \
            $defines -DCARPO_LANES=$lanes \
            -I$source_root/rtl/top -I$source_root/rtl/engine -I$source_root/rtl/lib --Mdir $build/obj \
            --top-module carpo_md_tb -o bench \
            $source_root/tb/carpo_md_tb.sv $adapter $source_root/rtl/*/*.v tests/models/asap7_cells.v > $build/build.log 2>&1; then
        tail -20 $build/build.log
        fail "build at LANES = $lanes failed (see $build/build.log)"
    fi

    # Run
    timeout 60 $build/obj/bench +test=latency +period_ns=1.111 +cases=$source_root/tests/cases > $build/run.log 2>&1
    status=$?
    grep -E "^(ERROR|BENCH|cu_latency_[a-z0-9_]+_cycles: [0-9]+ records)" $build/run.log | head -60 |
        sed "s/^/  LANES $lanes: /"
    for name in $names; do
        figure=$(awk -v name=cu_latency_${name}_cycles '$1 == "FIGURE" && $2 == name { print $3 }' $build/run.log)
        [[ "$figure" =~ ^[0-9]+$ ]] || { figure="missing"; failed=1; }
        figures[$name,$lanes]=$figure
    done
    figure=$(awk '$1 == "FIGURE" && $2 == "cu_latency_cycles" { print $3 }' $build/run.log)
    verdict=$(grep -Eo "^BENCH (PASS|FAIL)" $build/run.log | awk '{ print $2 }')
    if [ $status -eq 124 ]; then
        verdict="TIME-OUT"
    elif [ -z "$verdict" ]; then
        verdict="NO-RESULT"
    elif [ $status -ne 0 ] && [ "$verdict" = PASS ]; then
        verdict="EXIT-$status"
    fi
    if ! [[ "$figure" =~ ^[0-9]+$ ]]; then
        figure="missing"
        failed=1
    fi
    if [ "$verdict" = FAIL ] && latency_only_errors $build/run.log; then
        missed="$missed $lanes"
        verdict="MISS"
    elif [ "$verdict" != PASS ]; then
        failed=1
    fi
    figures[worst,$lanes]=$figure
    figures[bench,$lanes]=$verdict
done

# Table by input
echo
echo "Worst latency in core cycles (bound 32) of each input of the latency run, then the worst of all"
echo
printf '%-16s %9s %9s %9s\n' input "LANES 2" "LANES 4" "LANES 6"
for name in $names worst bench; do
    printf '%-16s %9s %9s %9s\n' $name "${figures[$name,2]}" "${figures[$name,4]}" "${figures[$name,6]}"
done
echo

test $failed -eq 0 || fail "a run failed on more than latency, timed out or gave no figure"
latency_verdict lanes_latency "$missed" $pending
