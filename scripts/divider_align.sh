#!/bin/bash
# Divider alignment of the top against a neighbour divider after sync pulses at every phase
#   [DIVIDER_NETLIST=top.v DIVIDER_ENGINE_NETLIST=engine.v] [DIVIDER_TABLE=file] scripts/divider_align.sh
# Without DIVIDER_NETLIST the RTL is run. CHECK_ROOT names another copy of the
# project to take the RTL from, CHECK_BUILD the build folder. TOP_LEVEL,
# ENGINE_LEVEL and RTL_DEFINES select the part (scripts/part.sh).
set -u
cd "$(dirname "$0")/.."
. scripts/part.sh
commit=$(scripts/run_commit.sh)

source_root=${CHECK_ROOT:-.}
netlist=${DIVIDER_NETLIST:-}
engine_netlist=${DIVIDER_ENGINE_NETLIST:-}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
if [ -n "$netlist" ]; then
    build=${CHECK_BUILD:-build/checks/divider_netlist}
else
    build=${CHECK_BUILD:-build/checks/divider_align}
fi
table=${DIVIDER_TABLE:-$build/divider_table.txt}
target=${DIVIDER_TARGET:-scripts/divider_align.sh}

fail() {
    echo "FAIL divider_align: $*"
    exit 1
}

problem=$(part_problem)
test -z "$problem" || fail "$problem"
for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in tests/benches/divider_align_tb.v tests/benches/bench_peers.vh tests/benches/divider_model.v \
            $source_root/tests/cases/small/beats.hex; do
    test -f $file || fail "$file missing"
done

rm -rf $build
mkdir -p $build $(dirname $table)
rm -f $table

# Sources
if [ -z "$netlist" ]; then
    test -f $source_root/rtl/top/carpo_md.v || fail "$source_root/rtl/top/carpo_md.v missing"
    test -f tests/models/asap7_cells.v || fail "tests/models/asap7_cells.v missing"
    design="tests/models/asap7_cells.v $source_root/rtl/lib/*.v $source_root/rtl/engine/*.v $source_root/rtl/top/*.v
            $source_root/rtl/macros/*.v"
    netlist_name="none (RTL${rtl_defines:+ with $rtl_defines})"
else
    command -v yosys > /dev/null || fail "yosys not found"
    for file in "$netlist" "$engine_netlist"; do
        test -n "$file" -a -f "$file" || fail "netlist '$file' not found"
    done
    grep -q "^module $top_level\b" "$netlist" || fail "$netlist holds no $top_level"
    grep -q "^module $engine_level\b" "$engine_netlist" || fail "$engine_netlist holds no $engine_level"

    # Cell models from the kit's typical Liberty, every threshold flavour.
    # Every flop and latch starts at 0, because the gates carry the X of the
    # engines' unreset data flops further than the RTL does and would stop the
    # candidate stream. The divider's start from X is left to the RTL run.
    . scripts/kit_cells.sh
    kit_cell_models $flow_home/platforms/asap7 $build/cells_raw.v $build/yosys.log \
        || fail "cell models not built (see $build/yosys.log)"
    { echo '`timescale 1ns/1ps'
      sed -E "s/^( *)reg ([A-Za-z0-9_]+);/\1reg \2;\n\1initial \2 = 1'b0;/" $build/cells_raw.v
    } > $build/cells.v

    for gate in $(grep -ohE "^ *ICG[A-Za-z0-9_]+ " "$netlist" "$engine_netlist" | sort -u); do
        clock_gate_model $gate $build/clock_gates.v "1'b0"
    done
    touch $build/clock_gates.v
    design="$build/cells.v $build/clock_gates.v $source_root/rtl/macros/*.v $netlist $engine_netlist"
    netlist_name="$(relative_path "$netlist") with $(relative_path "$engine_netlist")"
fi

# Table header
echo "Divider alignment table written by make $target, netlist $netlist_name, commit $commit" > $table
echo "" >> $table

# Build
iverilog -g2012 -I tests/benches $rtl_defines -DCASE_DIR=\"$source_root/tests/cases/small\" -s divider_align_tb -o $build/bench.vvp \
    tests/benches/divider_align_tb.v tests/benches/divider_model.v $design \
    > $build/build.log 2>&1 || { tail -20 $build/build.log; fail "build failed (see $build/build.log)"; }

# Run
timeout 600 vvp -n $build/bench.vvp +table=$table > $build/run.log 2>&1
status=$?
grep -v "readmemh.*Too many words" $build/run.log
test $status -eq 124 && fail "time-out"
test $status -eq 0 || fail "simulation exit status $status"
grep -q "^DIVIDER PASS$" $build/run.log || fail "no PASS line"
grep -q "^FAIL" $build/run.log && fail "FAIL line with exit status 0"

# Rows
# 21 pulses: the first load in reset, every phase in reset, in core reset alone,
# idle and in traffic, and a pulse inside the hold of another, idle and in traffic.
rows=$(grep -Ec "^ +[0-9]+  [a-z]" $table)
test "$rows" -eq 21 || fail "$rows rows in $table, not 21"
bad=$(awk '/^ +[0-9]+  [a-z]/ && $NF != "ok" && $NF != "restart"' $table)
test -z "$bad" || fail "rows not ok in $table: $bad"
test $(grep -Ec "  restart$" $table) -eq 2 || fail "not exactly two restarted pulses in $table"
for condition in reset "core rst" idle traffic; do
    for phase in 0 1 2 3; do
        grep -Eq "^ +[0-9]+  $condition +$phase .* ok$" $table || fail "no checked $condition pulse at phase $phase"
    done
done
echo "PASS divider_align: table in $table"
