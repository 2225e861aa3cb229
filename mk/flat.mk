# Flat timing across the levels: the top with its four engines, SS and FF

# Inputs are taken from TOP_NETLIST, ENGINE_NETLIST, TOP_SPEF_SS, TOP_SPEF_FF,
# ENGINE_SPEF_SS, ENGINE_SPEF_FF and SDC when given, else the final products.
FLAT_BUILD := $(BUILD)/flat$(SUFFIX)
FLAT_CORNERS := SS FF
FLAT_TIMING = $(PART_ENV) FLAT_TARGET="make $(PART_ARGUMENT)flat-timing" FLAT_BUILD=$(FLAT_BUILD) THREADS=4 \
  FLOW_HOME=$(FLOW_HOME) scripts/flat_timing.sh

.PHONY: flat-timing flat-timing-fault
# Every corner runs, each in its own session, before the target fails. The
# list of crossing register pairs of each corner is kept in runs/reports.
FLAT_REPORTS := runs/reports
flat-timing:
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  $(FLAT_TIMING) $$corner || status=1; \
	  if [ -s $(FLAT_BUILD)/$$corner/crossings.txt ]; then \
	    cp $(FLAT_BUILD)/$$corner/crossings.txt $(FLAT_REPORTS)/$(TOP)_crossings_$$corner.txt; \
	  else echo "no crossing list at $$corner"; status=1; fi; \
	done; \
	exit $$status

# The engine clock fault must fail insertion and skew at SS, and the latest
# clk_core sink must then sit in an engine on the weakened buffer.
FLAT_FAULT := flat_engine_clock_weak
FLAT_FAULT_IN = $(or $(TOP_NETLIST),$(TOP_ECO_RESULTS)/6_final.v)
flat-timing-fault:
	@folder=$(FLAT_BUILD)/faults/$(FLAT_FAULT); \
	rm -rf $$folder; mkdir -p $$folder; \
	test -f $(FLAT_FAULT_IN) || { echo "$(FLAT_FAULT_IN) not found"; exit 1; }; \
	FAULT_IN=$(FLAT_FAULT_IN) FAULT_OUT=$$folder/$(TOP).v \
	  tclsh tests/faults/$(FLAT_FAULT).tcl > $$folder/edit.log 2>&1 || { echo "$(FLAT_FAULT): edit failed"; cat $$folder/edit.log; exit 1; }; \
	$(PART_ENV) TOP_NETLIST=$$folder/$(TOP).v FLAT_BUILD=$$folder THREADS=4 FLOW_HOME=$(FLOW_HOME) \
	  scripts/flat_timing.sh SS > $$folder/check.log 2>&1; \
	status=$$?; report=$$folder/SS/report.txt; \
	if [ $$status -eq 0 ]; then echo "flat timing passed with $(FLAT_FAULT)"; exit 1; fi; \
	for name in insertion_clk_core skew_clk_core_to_clk_core; do \
	  grep -q "^FAIL $$name " $$report || { echo "flat timing with $(FLAT_FAULT) did not fail $$name"; exit 1; }; \
	done; \
	grep -A6 '^clk_core earliest and latest sinks' $$report | tail -n 1 | grep -Eq ' u_engine[01]/' || \
	  { echo "the latest clk_core sink is not in an engine on the weakened buffer"; exit 1; }; \
	echo "flat timing fails with $(FLAT_FAULT) as expected:"; grep '^FAIL' $$report
