#!/bin/bash
# Four-state power-up of carpo_md in Icarus Verilog: no control output unknown after reset
set -u
cd "$(dirname "$0")/.."

scripts/icarus_bench.sh fourstate fourstate_tb "FOURSTATE PASS" || exit 1
echo "PASS fourstate"
