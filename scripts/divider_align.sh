#!/bin/bash
# Divider alignment of carpo_md against a neighbour divider after sync pulses at every phase
set -u
cd "$(dirname "$0")/.."

build=${CHECK_BUILD:-build/checks/divider_align}
CHECK_BUILD=$build scripts/icarus_bench.sh divider_align divider_align_tb "DIVIDER PASS" || exit 1

# Every phase must have been covered in traffic and in reset
for phase in 0 1 2 3; do
    grep -Eq "^ +[0-9]+  traffic +$phase .* ok$" $build/run.log || { echo "FAIL divider_align: no checked traffic pulse at phase $phase"; exit 1; }
    grep -Eq "^ +[0-9]+  reset +$phase .* ok$" $build/run.log || { echo "FAIL divider_align: no checked reset pulse at phase $phase"; exit 1; }
done
echo "PASS divider_align"
