#!/usr/bin/env bash
# Short report excerpts for runs/reports from the last full runs: worst
# paths, flat timing, congestion. Each file names its source on its first line.
set -euo pipefail
cd "$(dirname "$0")/.."
out=runs/reports
mkdir -p "$out"

first_path() {
    # The first path of an OpenSTA report, up to its slack line
    awk '/^Startpoint/{found=1} found{print} found&&/slack/{exit}' "$1"
}

excerpt() {
    local source=$1 target=$2
    shift 2
    test -s "$source" || { echo "excerpts: $source not found"; exit 1; }
    { echo "Excerpt of $source, written by scripts/excerpts.sh"; echo; "$@" "$source"; } > "$out/$target"
}

for level in md_engine carpo_md; do
    excerpt build/signoff/$level/timing/func/SS/setup.rpt ${level}_setup_func_SS.txt first_path
    excerpt build/signoff/$level/timing/func/FF/hold.rpt ${level}_hold_func_FF.txt first_path
    excerpt build/signoff/$level/timing/shift/TT/hold.rpt ${level}_hold_shift_TT.txt first_path
done

flat_summary() {
    sed -n '/^Clocks$/,/^Slack/p; /^Clock pairs/,/^PASS skew_clk_qtr_to_clk_qtr\|^FAIL skew_clk_qtr_to_clk_qtr/p; /^FLAT TIMING/p' "$1"
}
excerpt build/flat/SS/report.txt flat_timing_SS.txt flat_summary
excerpt build/flat/FF/report.txt flat_timing_FF.txt flat_summary

congestion() {
    awk '/Final congestion report/{found=1} found{print} found&&/^Total/{exit}' "$1"
}
excerpt build/carpo_md/logs/asap7/carpo_md/base/5_1_grt.log carpo_md_congestion.txt congestion
excerpt build/md_engine/logs/asap7/md_engine/base/5_1_grt.log md_engine_congestion.txt congestion
