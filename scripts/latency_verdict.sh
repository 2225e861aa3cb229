# Verdicts shared by the latency checks (sourced)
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
