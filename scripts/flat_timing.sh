#!/bin/bash
# Flat timing of the top and its engines at one corner: flat_timing.sh SS|FF
# TOP_LEVEL and ENGINE_LEVEL select the part (scripts/part.sh).
set -u

corner=${1:?usage: flat_timing.sh SS|FF}
root=$(cd "$(dirname "$0")/.." && pwd)
. "$root/scripts/part.sh"
FLAT_COMMIT=$("$root/scripts/run_commit.sh")
export FLAT_COMMIT
flow_home=${FLOW_HOME:-/opt/orfs/flow}
folder=${FLAT_BUILD:-$root/build/flat}/$corner

case $corner in
  SS) kit_list=WC_NLDM_LIB_FILES ;;
  FF) kit_list=BC_NLDM_LIB_FILES ;;
  *) echo "flat_timing.sh: unknown corner $corner"; exit 2 ;;
esac

# Final products by default
top_spef=TOP_SPEF_$corner
engine_spef=ENGINE_SPEF_$corner
export TOP_NETLIST=${TOP_NETLIST:-$root/build/${top_level}_eco/results/asap7/$top_level/base/6_final.v}
export ENGINE_NETLIST=${ENGINE_NETLIST:-$root/build/${engine_level}_eco/results/asap7/$engine_level/base/6_final.v}
export TOP_SPEF=${!top_spef:-$root/build/signoff/$top_level/parasitics/$corner.spef}
export ENGINE_SPEF=${!engine_spef:-$root/build/signoff/$engine_level/parasitics/$corner.spef}
export SDC=${SDC:-$root/flow/carpo_md/func.sdc}
export FLAT_TOP=$top_level FLAT_ENGINE=$engine_level
export FLAT_TARGET=${FLAT_TARGET:-make flat-timing}
export FLAT_ROOT=$root
export FLAT_BUILD_LINK=$(readlink -f "$root/build")
export FLAT_PENDING=${FLAT_PENDING:-$root/signoff/pending}

# Liberty
# The platform's list for the corner with the levels' threshold voltages,
# and the SRAM views that each level's flow reads.
libraries=$(make --no-print-directory -s -f - <<EOF
include $root/flow/$engine_level/config.mk
engine_macros := \$(SRAM_MACROS)
include $root/flow/$top_level/config.mk
PLATFORM_DIR := $flow_home/platforms/asap7
include \$(PLATFORM_DIR)/config.mk
all:
	@echo \$($kit_list) \$(foreach m,\$(engine_macros) \$(SRAM_MACROS),\$(PLATFORM_DIR)/lib/NLDM/\$(m).lib)
EOF
)
if [ $? -ne 0 ] || [ -z "$libraries" ]; then
  echo "flat_timing.sh: the platform's Liberty list could not be read"
  exit 1
fi

mkdir -p "$folder"
rm -f "$folder/report.txt"
FLAT_CORNER=$corner FLAT_LIBERTY="$libraries" FLAT_REPORT=$folder/report.txt \
  sta -no_init -no_splash -threads "${THREADS:-4}" -exit "$root/scripts/flat_timing.tcl" > "$folder/sta.log" 2>&1
status=$?

# A run that stopped without its verdict has failed.
grep -E '^(PASS|FAIL|OPEN) ' "$folder/report.txt" 2>/dev/null
if ! tail -n 1 "$folder/report.txt" 2>/dev/null | grep -q '^FLAT TIMING PASS'; then
  tail -n 1 "$folder/report.txt" 2>/dev/null | grep '^FLAT TIMING' || echo "FLAT TIMING FAIL $corner (no verdict, see $folder/sta.log)"
  exit 1
fi
tail -n 1 "$folder/report.txt"
exit $status
