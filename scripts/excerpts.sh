#!/usr/bin/env bash
# Short report excerpts for runs/reports from the last full runs: worst
# paths, flat timing, congestion. Each file names its source and the commit on
# its first line. ENGINE_LEVEL and TOP_LEVEL select the part (scripts/part.sh),
# FLAT_BUILD the flat timing folder.
set -euo pipefail
cd "$(dirname "$0")/.."
. scripts/part.sh
commit=$(scripts/run_commit.sh)
flat=$(relative_path "${FLAT_BUILD:-build/flat}")
out=runs/reports
mkdir -p "$out"

worst_path() {
    # The path of least slack in an OpenSTA report, which lists its path
    # groups one after the other
    awk '/^Startpoint/{path=""; inside=1}
         inside{path=path $0 "\n"}
         inside&&/slack \(/{inside=0; if (best=="" || $1+0 < least) {least=$1+0; best=path}}
         END{if (best=="") exit 1; printf "%s", best}' "$1"
}

excerpt() {
    local source=$1 target=$2
    shift 2
    test -s "$source" || { echo "excerpts: $source not found"; exit 1; }
    { echo "Excerpt of $source, written by scripts/excerpts.sh at commit $commit"; echo; "$@" "$source"; } > "$out/$target"
}

for level in $engine_level $top_level; do
    excerpt build/signoff/$level/timing/func/SS/setup.rpt ${level}_setup_func_SS.txt worst_path
    excerpt build/signoff/$level/timing/func/FF/hold.rpt ${level}_hold_func_FF.txt worst_path
    excerpt build/signoff/$level/timing/shift/TT/hold.rpt ${level}_hold_shift_TT.txt worst_path
done

# The released block's flat excerpts keep their names.
flat_name=flat_timing
test "$top_level" = carpo_md || flat_name=${top_level}_flat_timing

flat_summary() {
    sed -n '/^Clocks$/,/^Slack/p; /^Clock pairs/,/^PASS skew_clk_qtr_to_clk_qtr\|^FAIL skew_clk_qtr_to_clk_qtr/p; /^FLAT TIMING/p' "$1"
}
excerpt $flat/SS/report.txt ${flat_name}_SS.txt flat_summary
excerpt $flat/FF/report.txt ${flat_name}_FF.txt flat_summary

congestion() {
    awk '/Final congestion report/{found=1} found{print} found&&/^Total/{exit}' "$1"
}
excerpt build/$top_level/logs/asap7/$top_level/base/5_1_grt.log ${top_level}_congestion.txt congestion
excerpt build/$engine_level/logs/asap7/$engine_level/base/5_1_grt.log ${engine_level}_congestion.txt congestion
