# Inputs and verdicts shared by the latency checks (sourced)

# Inputs of the latency run and their figures
latency_cases="latency latency_maxbins latency_single latency_ctu latency_bottom8 latency_bottom32 latency_bottom40
               latency_right144 latency_right280 latency_rows latency_spaced_single latency_spaced
               latency_fixed2_64 latency_fixed2_256x8 latency_fixed3_64 latency_fixed3_256x8 latency_fixed4_64
               latency_fixed4_256x8 latency_fixed6_64 latency_fixed6_256x8 latency_fixed8_64 latency_fixed8_256x8
               latency_fixed12_64 latency_fixed12_256x8 latency_fixed16_64 latency_fixed16_256x8
               latency_spaced1_256x8 latency_spaced2_256x8 latency_spaced_pairs_64
               latency_single_256x8 latency_spaced_mix_64 latency_single_mix_256x8
               latency_single_mix_256x64 latency_pairs_mix_256x8 latency_single_mix_3840x8"
latency_names="mixed maxbins single ctu_start bottom8 bottom32 bottom40 right144 right280 rows spaced_single spaced
               fixed2_64 fixed2_256x8 fixed3_64 fixed3_256x8 fixed4_64 fixed4_256x8 fixed6_64 fixed6_256x8
               fixed8_64 fixed8_256x8 fixed12_64 fixed12_256x8 fixed16_64 fixed16_256x8
               spaced1_256x8 spaced2_256x8 spaced_pairs_64 single_256x8 spaced_mix_64
               single_mix_256x8 single_mix_256x64 pairs_mix_256x8 single_mix_3840x8"

# A run that fails on latency errors alone is a miss of the bound; any other
# error fails the check.
latency_only_errors() {
    grep -q "^ERROR" "$1" && ! grep "^ERROR" "$1" | grep -qv "latency [0-9]* core cycles (bound 32)"
}

# A miss is OPEN while latency_rated_backlog is listed, and a listed row with
# no miss fails.
latency_verdict() {
    local check=$1 missed=$2 pending=$3 listed
    listed=$(grep -c "^latency_rated_backlog " "$pending" 2>/dev/null)
    if [ -z "$missed" ]; then
        test "$listed" = 0 || fail "latency_rated_backlog is listed in $pending, but the bound holds"
        echo "PASS $check"
    else
        test "$listed" = 0 && fail "BENCH FAIL or over 32 cycles at LANES$missed"
        echo "OPEN $check: missed at LANES$missed (listed in $pending as latency_rated_backlog)"
    fi
}
