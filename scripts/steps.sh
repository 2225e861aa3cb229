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
