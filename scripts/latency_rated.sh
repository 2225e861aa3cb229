#!/bin/bash
# The latency run at exactly the rated input of each LANES value (a beat of two
# candidates every 2 * ceil(16 / LANES) core cycles), without waiting for the
# engine's queue to drain. A miss listed in signoff/pending as
# latency_rated_backlog is reported as OPEN; a listed row with no miss, or a run
# that cannot be judged, fails.
set -u
cd "$(dirname "$0")/.."

source_root=${CHECK_ROOT:-.}
build_root=${CHECK_BUILD:-build/checks/latency_rated}
pending=${CHECK_PENDING:-signoff/pending}

fail() {
    echo "FAIL latency_rated: $*"
    exit 1
}

for tool in verilator timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done

missed=""
for lanes in 2 4 6; do
    pace=$((2 * ((16 + lanes - 1) / lanes)))
    build=$build_root/lanes$lanes
    rm -rf $build
    mkdir -p $build
    cp -r $source_root/rtl $build/rtl
    sed -i -E "s/parameter LANES = [0-9]+/parameter LANES = $lanes/" $build/rtl/engine/md_engine.v
    test "$(grep -c "parameter LANES = $lanes\$" $build/rtl/engine/md_engine.v)" = 1 || fail "LANES default not found"
    if ! timeout 200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
            -I$build/rtl/top -I$build/rtl/engine -I$build/rtl/lib --Mdir $build/obj --top-module carpo_md_tb -o bench \
            $source_root/tb/carpo_md_tb.sv $build/rtl/*/*.v tests/models/asap7_cells.v > $build/build.log 2>&1; then
        tail -20 $build/build.log
        fail "build at LANES = $lanes failed (see $build/build.log)"
    fi
    timeout 60 $build/obj/bench +test=latency +rated=$pace +max_errors=100000 +cases=$source_root/tests/cases +period_ns=1.111 > $build/run.log 2>&1
    test $? -eq 124 && fail "time-out at LANES = $lanes"
    figure=$(awk '$1 == "FIGURE" && $2 == "cu_latency_cycles" { print $3 }' $build/run.log)
    [[ "$figure" =~ ^[0-9]+$ ]] || fail "no cu_latency_cycles figure at LANES = $lanes"
    echo "LANES $lanes, a beat every $pace core cycles: cu_latency_cycles $figure (bound 32)"
    if [ "$figure" -gt 32 ] || ! grep -q "^BENCH PASS" $build/run.log; then
        missed="$missed $lanes"
    fi
done

listed=$(grep -c "^latency_rated_backlog " $pending 2>/dev/null)
if [ -z "$missed" ]; then
    test "$listed" = 0 || fail "latency_rated_backlog is listed in $pending, but the bound holds"
    echo "PASS latency_rated"
else
    test "$listed" = 0 && fail "BENCH FAIL or over 32 cycles at the rated input at LANES$missed"
    echo "OPEN latency_rated: missed at LANES$missed (listed in $pending as latency_rated_backlog)"
fi
