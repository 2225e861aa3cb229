# Level names and Verilog defines of the part under check
# Sourced by the check scripts. make passes ENGINE_LEVEL, TOP_LEVEL and
# RTL_DEFINES of its PART; without them the released block is checked.
engine_level=${ENGINE_LEVEL:-md_engine}
top_level=${TOP_LEVEL:-carpo_md}
rtl_defines=${RTL_DEFINES:-}

# Another part's names without its defines would check the released RTL.
part_problem() {
    if [ "$top_level" != carpo_md ] && [ -z "$rtl_defines" ]; then
        echo "RTL_DEFINES is empty for $top_level"
    fi
}

# The defines without CARPO_LANES, for runs that set LANES themselves
name_defines() {
    local define
    for define in $rtl_defines; do
        case $define in -DCARPO_LANES=*) ;; *) printf '%s ' "$define" ;; esac
    done
}

# tb/carpo_md_tb.sv instantiates carpo_md, so another top needs its adapter.
bench_adapter() {
    test "$top_level" = carpo_md || echo "tests/benches/${top_level}_adapter.v"
}

# Paths in report headers are given from the checkout, also through the
# build folder's link.
relative_path() {
    local path=$1 root
    root=$(pwd)
    case $path in "$root"/*) path=${path#"$root"/} ;; esac
    local build
    build=$(readlink -f build 2> /dev/null)
    if [ -n "$build" ]; then
        case $path in "$build"/*) path=build/${path#"$build"/} ;; esac
    fi
    echo "$path"
}
