#!/bin/bash
# Scan flush through every chain of the engine alone and of the top with its four engines
#   SCAN_ENGINE_ODB=... SCAN_TOP_ODB=... [SCAN_LEVELS="md_engine carpo_md"] scripts/scan_shift.sh
# The databases default to the final ones. SCAN_BUILD names the build folder.
# ENGINE_LEVEL and TOP_LEVEL select the part (scripts/part.sh).
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
. scripts/part.sh

flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
engine_odb=${SCAN_ENGINE_ODB:-build/${engine_level}_eco/results/asap7/$engine_level/base/6_final.odb}
top_odb=${SCAN_TOP_ODB:-build/${top_level}_eco/results/asap7/$top_level/base/6_final.odb}
levels=${SCAN_LEVELS:-$engine_level $top_level}
build=${SCAN_BUILD:-build/scan}
threads=${THREADS:-4}
margin=64

fail() {
    echo "FAIL scan_shift: $*"
    exit 1
}

for tool in openroad yosys verilator make g++; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$engine_odb" tests/benches/scan_flush_tb.v scripts/scan_shift.tcl; do
    test -f "$file" || fail "$file not found"
done
for level in $levels; do
    case $level in
        $engine_level) ;;
        $top_level) test -f "$top_odb" || fail "$top_odb not found" ;;
        *) fail "$level is neither $engine_level nor $top_level" ;;
    esac
done
mkdir -p $build
build=$(cd $build && pwd)

# Netlists and chain tables
# The top's trace goes through the engine's chains, so the engine comes first.
trace() {
    local level=$1 odb=$2
    rm -rf $build/$level
    mkdir -p $build/$level
    local engine_chains=""
    test $level = $top_level && engine_chains=$build/$engine_level/chains.txt
    SCAN_LEVEL=$level SCAN_ODB=$odb SCAN_OUT=$build/$level SCAN_ENGINE_CHAINS=$engine_chains \
        openroad -exit -no_init scripts/scan_shift.tcl > $build/$level/trace.log 2>&1
    test $? -eq 0 -a -s $build/$level/chains.hex || { tail -5 $build/$level/trace.log; fail "$level: no netlist or chain table (see $build/$level/trace.log)"; }
}
trace $engine_level "$engine_odb"
traced=$engine_level
case " $levels " in
    *" $top_level "*) trace $top_level "$top_odb"; traced="$traced $top_level" ;;
esac
masters=$(for level in $traced; do cat $build/$level/masters.txt; done)

# Cell models from the kit's typical Liberty, every threshold flavour
models=$build/models
rm -rf $models
mkdir -p $models
. scripts/kit_cells.sh
kit_cell_models $platform $models/cells.v $models/yosys.log || fail "cell models not built (see $models/yosys.log)"

# SRAMs are not on the chains, so empty stubs from their Liberty will do.
sram_masters=$(echo "$masters" | awk -v engine=$engine_level '$2 == "BLOCK" && $1 != engine {print $1}' | sort -u)
read_srams=""
for sram in $sram_masters; do
    test -f $platform/lib/NLDM/$sram.lib || fail "no Liberty for $sram"
    read_srams="$read_srams read_liberty -lib $platform/lib/NLDM/$sram.lib;"
done
if [ -n "$read_srams" ]; then
    yosys -q -p "$read_srams write_verilog -noattr -blackboxes $models/srams.v" >> $models/yosys.log 2>&1 \
        || fail "SRAM stubs not built (see $models/yosys.log)"
fi

for gate in $(echo "$masters" | awk '$1 ~ /^ICG/ {print $1}' | sort -u); do
    clock_gate_model $gate $models/clock_gates.v
done
touch $models/clock_gates.v

# Flush
# Inputs left out of the hook-up float, which the simulator reads as 0.
flush() {
    local level=$1
    local folder=$build/$level
    local chains=$(wc -l < $folder/chains.txt)
    local longest=$(awk 'BEGIN {n = 0} $3 > n {n = $3} END {print n}' $folder/chains.txt)
    local stream_bits=$((longest + margin))
    local netlists=$folder/netlist.v

    # Four chains in the engine, and the top's own four with the engines' 16
    local expected=4
    test $level = $top_level && expected=20
    if [ $chains -ne $expected ]; then
        echo "FAIL scan_shift $level: $chains chains traced, not $expected"
        return 1
    fi

    if [ $level = $engine_level ]; then
        cat > $folder/dut.v << EOF
module scan_flush_dut (input scan_clk, input test_mode, input scan_en, input [$((chains - 1)):0] scan_in, output [$((chains - 1)):0] scan_out);
    $engine_level u_level (.clk_core(scan_clk), .rst_core_n(1'b1), .test_mode(test_mode), .scan_en(scan_en),
        .scan_in(scan_in), .scan_out(scan_out));
endmodule
EOF
    else
        netlists="$netlists $build/$engine_level/netlist.v"
        cat > $folder/dut.v << EOF
module scan_flush_dut (input scan_clk, input test_mode, input scan_en, input [$((chains - 1)):0] scan_in, output [$((chains - 1)):0] scan_out);
    $top_level u_level (.clk_core(1'b0), .scan_clk(scan_clk), .rst_core_n(1'b1), .rst_half_n(1'b1), .rst_qtr_n(1'b1),
        .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));
endmodule
EOF
    fi

    verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style --top-module scan_flush_tb \
        -GCHAINS=$chains -GSTREAM_BITS=$stream_bits -GCHAIN_FILE="\"$folder/chains.hex\"" \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
        --Mdir $folder/obj -o flush tests/benches/scan_flush_tb.v $folder/dut.v $netlists \
        $models/cells.v $models/clock_gates.v $(ls $models/srams.v 2> /dev/null) \
        > $folder/build.log 2>&1 || { tail -20 $folder/build.log; fail "$level: simulation build failed (see $folder/build.log)"; }
    timeout 600 $folder/obj/flush > $folder/flush.log 2>&1
    local status=$?
    test $status -eq 124 && fail "$level: time-out"

    # Table
    local failed=0
    printf "%-10s %5s  %-12s %-12s %6s %10s %6s  %-12s %s\n" level chain scan_in scan_out flops inverters parity engine result
    while read -r chain scan_in flops inverters end via; do
        local line=$(grep "^CHAIN $chain " $folder/flush.log)
        local result=$(echo "$line" | awk '{print $7}')
        local parity=$(echo "$line" | awk '{print $6}')
        local note=$(echo "$line" | cut -d' ' -f8-)
        test -n "$result" || { result=FAIL; note="no result"; }
        test "$end" = "scan_out[$chain]" || { result=FAIL; note="traced to $end; $note"; }
        # Engine e, chain k is on port 4 + 4e + k.
        if [ "$via" != "-" ]; then
            local engine=${via%%/*}
            local number=$((4 + 4 * ${engine##*[!0-9]} + ${via##*/}))
            test $number -eq $chain || { result=FAIL; note="$via belongs on port $number; $note"; }
        fi
        test $result = PASS || failed=$((failed + 1))
        printf "%-10s %5s  %-12s %-12s %6s %10s %6s  %-12s %s %s\n" $level $chain "$scan_in" "$end" $flops $inverters \
            "${parity:--}" $via $result "$note"
    done < $folder/chains.txt
    test $status -eq 0 || fail "$level: simulation exit status $status"
    grep -q "^SCAN PASS" $folder/flush.log || failed=$((failed + 1))
    if [ $failed -ne 0 ]; then
        echo "FAIL scan_shift $level: $(grep '^SCAN' $folder/flush.log)"
        return 1
    fi
    echo "PASS scan_shift $level: $chains chains, $stream_bits bits through each"
}

status=0
for level in $levels; do
    flush $level || status=1
done
exit $status
