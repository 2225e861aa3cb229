# Verilog models of the kit's standard cells, from its typical Liberty
# Sourced by the simulation checks: kit_cell_models PLATFORM OUTPUT LOG
# builds every threshold flavour into OUTPUT and returns non-zero on failure.
kit_cell_models() {
    local platform=$1 output=$2 log=$3 read_cells="" flavour group library
    for flavour in RVT LVT SLVT; do
        for group in AO INVBUF OA SIMPLE SEQ; do
            library=$(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2> /dev/null | head -1)
            if [ -z "$library" ]; then
                echo "no $group $flavour Liberty in $platform/lib/NLDM" > "$log"
                return 1
            fi
            read_cells="$read_cells read_liberty -ignore_miss_func $library;"
        done
    done
    yosys -q -p "$read_cells write_verilog -noattr $output" > "$log" 2>&1
}

# The clock gate has no function in its Liberty, so it gets a model of its own:
# a latch open while CLK is low, ANDed with CLK. clock_gate_model CELL OUTPUT
# [INITIAL] appends it; INITIAL gives the latch a start value.
clock_gate_model() {
    local cell=$1 output=$2 start=${3:+ = $3}
    cat >> "$output" << MODEL
module $cell (input CLK, input ENA, input SE, output GCLK);
    reg open$start;
    always @(CLK or ENA or SE)
        if (!CLK)
            open = ENA | SE;
    assign GCLK = CLK & open;
endmodule
MODEL
}
