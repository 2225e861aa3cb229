#!/bin/bash
# Builds and runs one of the project's Icarus benches on the top's RTL.
#   scripts/icarus_bench.sh NAME BENCH_TOP PASS_LINE
# CHECK_ROOT names another copy of the project to check (default: this checkout),
# CHECK_BUILD the build folder. The run log is left in the build folder as run.log.
# TOP_LEVEL and RTL_DEFINES select the part (scripts/part.sh).
set -u
cd "$(dirname "$0")/.."
. scripts/part.sh

name=$1
top=$2
pass_line=$3
source_root=${CHECK_ROOT:-.}
build=${CHECK_BUILD:-build/checks/$name}

fail() {
    echo "FAIL $name: $*"
    exit 1
}

problem=$(part_problem)
test -z "$problem" || fail "$problem"
for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in tests/benches/$top.v tests/benches/bench_peers.vh tests/benches/divider_model.v \
            tests/models/asap7_cells.v $source_root/rtl/top/carpo_md.v $source_root/tests/cases/small/beats.hex; do
    test -f $file || fail "$file missing"
done

rm -rf $build
mkdir -p $build

# Build
iverilog -g2012 -I tests/benches $rtl_defines -DCASE_DIR=\"$source_root/tests/cases/small\" -s $top -o $build/bench.vvp \
    tests/benches/$top.v tests/benches/divider_model.v tests/models/asap7_cells.v \
    $source_root/rtl/lib/*.v $source_root/rtl/engine/*.v $source_root/rtl/top/*.v $source_root/rtl/macros/*.v \
    > $build/build.log 2>&1 || { tail -20 $build/build.log; fail "build failed (see $build/build.log)"; }

# Run
timeout 120 vvp -n $build/bench.vvp > $build/run.log 2>&1
status=$?
grep -v "readmemh.*Too many words" $build/run.log
test $status -eq 124 && fail "time-out"
test $status -eq 0 || fail "simulation exit status $status"
grep -q "^$pass_line$" $build/run.log || fail "no PASS line"
grep -q "^FAIL" $build/run.log && fail "FAIL line with exit status 0"
exit 0
