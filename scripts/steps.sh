# Step runner shared by the CI and sign-off scripts
# Each step logs to $out/NAME.log; a step that cannot run counts as failed.
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -n 15 "$out/$name.log" | sed 's/^/      /'
    fi
}

summary() {
    echo "failed:${failures:- none}"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}

# Lanes run their steps in the background, each into its own file, and
# join_lanes adds their results to the counts. A lane that ends without its
# tally line counts as one failure.
lane() {
    local name=$1
    shift
    (
        passed=0
        failed=0
        failures=""
        "$@"
        echo "LANE $passed $failed$failures"
    ) > "$out/lane_$name.txt" 2>&1 &
}

join_lanes() {
    wait
    local file tally lane_passed lane_failed lane_failures
    for file in "$out"/lane_*.txt; do
        [ -e "$file" ] || continue
        grep -v '^LANE ' "$file"
        tally=$(grep '^LANE ' "$file" | tail -n 1)
        if [ -z "$tally" ]; then
            failed=$((failed + 1))
            failures="$failures $(basename "$file" .txt)"
            echo "FAIL  $(basename "$file" .txt) ended without its tally"
        else
            read -r _ lane_passed lane_failed lane_failures <<< "$tally"
            passed=$((passed + lane_passed))
            failed=$((failed + lane_failed))
            [ -n "$lane_failures" ] && failures="$failures $lane_failures"
        fi
        rm -f "$file"
    done
}
