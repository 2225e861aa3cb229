# Checks over the levels: scan flush, SLVT share and flattened utilization

# Databases, final by default (LEVEL_STAGE=3_place for the placed ones). Each
# level's final database is its ECO's.
LEVEL_STAGE ?= 6_final
LEVEL_ENGINE_ODB ?= $(if $(filter 6_final,$(LEVEL_STAGE)),$(ENGINE_ECO_RESULTS),$(ENGINE_RESULTS))/$(LEVEL_STAGE).odb
LEVEL_TOP_ODB ?= $(if $(filter 6_final,$(LEVEL_STAGE)),$(TOP_ECO_RESULTS),$(TOP_RESULTS))/$(LEVEL_STAGE).odb
LEVEL_BUILD := $(BUILD)/scan$(SUFFIX)
LEVEL_NAMES = ENGINE_LEVEL=$(ENGINE) TOP_LEVEL=$(TOP)

.PHONY: levels scan-shift level-report levels-faults scan-shift-faults level-report-fault
levels: scan-shift level-report

scan-shift:
	$(LEVEL_NAMES) SCAN_ENGINE_ODB=$(LEVEL_ENGINE_ODB) SCAN_TOP_ODB=$(LEVEL_TOP_ODB) SCAN_BUILD=$(LEVEL_BUILD) \
	  THREADS=4 FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh

level-report:
	LEVEL_ENGINE=$(ENGINE) LEVEL_TOP=$(TOP) LEVEL_ENGINE_ODB=$(LEVEL_ENGINE_ODB) LEVEL_TOP_ODB=$(LEVEL_TOP_ODB) \
	  openroad -exit -no_init $(CURDIR)/scripts/level_report.tcl

# Each check must fail on an engine database edited by its fault script.
levels-faults: scan-shift-faults level-report-fault

SCAN_FAULTS := scan_crossed_chains scan_enable_open
scan-shift-faults:
	@for fault in $(SCAN_FAULTS); do \
	  folder=$(LEVEL_BUILD)/faults/$$fault; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  test -f $(LEVEL_ENGINE_ODB) || { echo "$(LEVEL_ENGINE_ODB) not found"; exit 1; }; \
	  FAULT_IN=$(LEVEL_ENGINE_ODB) FAULT_OUT=$$folder/$(ENGINE).odb \
	    openroad -exit -no_init tests/faults/$$fault.tcl > $$folder/edit.log 2>&1 || { echo "$$fault: edit failed"; exit 1; }; \
	  $(LEVEL_NAMES) SCAN_LEVELS=$(ENGINE) SCAN_ENGINE_ODB=$$folder/$(ENGINE).odb SCAN_BUILD=$$folder/scan \
	    THREADS=4 FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh > $$folder/check.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "scan_shift passed with $$fault"; exit 1; fi; \
	  grep -q "^FAIL scan_shift $(ENGINE)\b" $$folder/check.log || { echo "scan_shift with $$fault failed without a chain result"; exit 1; }; \
	  echo "scan_shift fails with $$fault as expected:"; grep "FAIL" $$folder/check.log; \
	done

level-report-fault:
	@folder=$(LEVEL_BUILD)/faults/level_slvt_swap; \
	rm -rf $$folder; mkdir -p $$folder; \
	test -f $(LEVEL_ENGINE_ODB) || { echo "$(LEVEL_ENGINE_ODB) not found"; exit 1; }; \
	FAULT_IN=$(LEVEL_ENGINE_ODB) FAULT_OUT=$$folder/$(ENGINE).odb \
	  openroad -exit -no_init tests/faults/level_slvt_swap.tcl > $$folder/edit.log 2>&1 || { echo "level_slvt_swap: edit failed"; exit 1; }; \
	LEVEL_ENGINE=$(ENGINE) LEVEL_TOP=$(TOP) LEVEL_ENGINE_ODB=$$folder/$(ENGINE).odb LEVEL_TOP_ODB=$(LEVEL_TOP_ODB) \
	  openroad -exit -no_init $(CURDIR)/scripts/level_report.tcl > $$folder/check.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "level_report passed with level_slvt_swap"; exit 1; fi; \
	grep -q "^FAIL slvt_share" $$folder/check.log || { echo "level_report with level_slvt_swap did not fail slvt_share"; exit 1; }; \
	echo "level_report fails with level_slvt_swap as expected: $$(grep '^FAIL' $$folder/check.log)"
