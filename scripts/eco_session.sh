#!/usr/bin/env bash
# Runs an ECO session (the command line given) and, when its detailed route
# stops on DRT-1231 (a pin without access point), runs it again with that
# pin's cell listed in ECO_REROUTE_FILE, so that the new session routes the
# cell's nets from scratch. The router's state after such a stop cannot be
# routed on in the same session. Usage: eco_session.sh LOG REROUTE_FILE COMMAND...
set -uo pipefail
log=$1
reroute=$2
shift 2
: > "$reroute"
for attempt in 1 2 3 4 5 6; do
    ECO_REROUTE_FILE=$reroute "$@" && exit 0
    pin=$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log" | tail -n 1)
    if [ -z "$pin" ]; then
        echo "eco_session: the ECO failed without DRT-1231 (see $log)"
        exit 1
    fi
    if grep -qxF -- "$pin" "$reroute"; then
        echo "eco_session: DRT-1231 again at $pin after its nets were routed anew"
        exit 1
    fi
    echo "eco_session: attempt $attempt stopped on DRT-1231 at $pin; its cell's nets are routed anew"
    printf '%s\n' "$pin" >> "$reroute"
    cp "$log" "${log%.log}_attempt$attempt.log"
done
echo "eco_session: still stopping on DRT-1231 after six attempts"
exit 1
