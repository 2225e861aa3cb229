#!/bin/bash
# Four-state power-up of carpo_md in Icarus Verilog: no control output unknown after reset
# CHECK_ROOT names another copy of the project to check (default: this checkout).
set -u
cd "$(dirname "$0")/.."

source_root=${CHECK_ROOT:-.}
build=${CHECK_BUILD:-build/checks/fourstate}

fail() {
    echo "FAIL fourstate: $*"
    exit 1
}

for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in tests/benches/fourstate_tb.v tests/benches/bench_peers.vh tests/benches/divider_model.v \
            tests/models/asap7_cells.v $source_root/rtl/top/carpo_md.v $source_root/tests/cases/small/beats.hex; do
    test -f $file || fail "$file missing"
done

rm -rf $build
mkdir -p $build

# Build
iverilog -g2012 -I tests/benches -DCASE_DIR=\"$source_root/tests/cases/small\" -s fourstate_tb -o $build/bench.vvp \
    tests/benches/fourstate_tb.v tests/benches/divider_model.v tests/models/asap7_cells.v \
    $source_root/rtl/lib/*.v $source_root/rtl/engine/*.v $source_root/rtl/top/*.v $source_root/rtl/macros/*.v \
    > $build/build.log 2>&1 || { tail -20 $build/build.log; fail "build failed (see $build/build.log)"; }

# Run
timeout 120 vvp -n $build/bench.vvp > $build/run.log 2>&1
status=$?
grep -v "readmemh.*Too many words" $build/run.log
test $status -eq 124 && fail "time-out"
test $status -eq 0 || fail "simulation exit status $status"
grep -q "^FOURSTATE PASS$" $build/run.log || fail "no PASS line"
grep -q "^FAIL" $build/run.log && fail "FAIL line with exit status 0"
echo "PASS fourstate"
