# Project simulation checks: four-state power-up, divider alignment, latency at each LANES

# The commit and state of the tree when make started, for the first line of
# every report it writes. A run that is already under way passes its own.
export CARPO_RUN_COMMIT := $(shell scripts/run_commit.sh)

# The speed grade is simulated from the same RTL with its flow's defines.
ifneq ($(SUFFIX),)
RTL_DEFINES := $(shell sed -n 's/^export VERILOG_DEFINES *= *//p' flow/$(TOP)/part.mk)
ifeq ($(RTL_DEFINES),)
$(error no VERILOG_DEFINES in flow/$(TOP)/part.mk)
endif
endif
PART_ENV = ENGINE_LEVEL=$(ENGINE) TOP_LEVEL=$(TOP) RTL_DEFINES="$(RTL_DEFINES)"
# The part as report headers name it with their make target
PART_ARGUMENT := $(if $(SUFFIX),PART=$(PART) )

CHECKS_BUILD := build/checks$(SUFFIX)

.PHONY: checks check-fourstate check-divider check-lanes check-latency-rated check-faults
checks: check-fourstate check-divider check-lanes check-latency-rated

check-fourstate:
	$(PART_ENV) CHECK_BUILD=$(CHECKS_BUILD)/fourstate scripts/fourstate.sh

# Each run's table is kept in runs/reports beside the crossing lists.
DIVIDER_REPORTS := runs/reports
check-divider:
	$(PART_ENV) CHECK_BUILD=$(CHECKS_BUILD)/divider_align DIVIDER_TABLE=$(CHECKS_BUILD)/divider_table_rtl.txt \
	  DIVIDER_TARGET="$(PART_ARGUMENT)$@" scripts/divider_align.sh
	cp $(CHECKS_BUILD)/divider_table_rtl.txt $(DIVIDER_REPORTS)/$(TOP)_divider_rtl.txt

# The same bench on the final top netlist with its engines. It needs the ECO
# databases, so it runs with make signoff and not in CI.
DIVIDER_NETLIST ?= $(TOP_ECO_RESULTS)/6_final.v
DIVIDER_ENGINE_NETLIST ?= $(ENGINE_ECO_RESULTS)/6_final.v
DIVIDER_NETLIST_FAULT := divider_sync_open

.PHONY: check-divider-netlist check-divider-netlist-fault
check-divider-netlist:
	$(PART_ENV) CHECK_BUILD=$(CHECKS_BUILD)/divider_netlist DIVIDER_TABLE=$(CHECKS_BUILD)/divider_table_netlist.txt \
	  DIVIDER_NETLIST=$(DIVIDER_NETLIST) DIVIDER_ENGINE_NETLIST=$(DIVIDER_ENGINE_NETLIST) FLOW_HOME=$(FLOW_HOME) \
	  DIVIDER_TARGET="$(PART_ARGUMENT)$@" scripts/divider_align.sh
	cp $(CHECKS_BUILD)/divider_table_netlist.txt $(DIVIDER_REPORTS)/$(TOP)_divider_netlist.txt

check-divider-netlist-fault:
	@folder=$(CHECKS_BUILD)/faults/$(DIVIDER_NETLIST_FAULT); \
	rm -rf $$folder; mkdir -p $$folder; \
	FAULT_IN=$(DIVIDER_NETLIST) FAULT_OUT=$$folder/$(TOP).v \
	  tclsh tests/faults/$(DIVIDER_NETLIST_FAULT).tcl > $$folder/edit.log 2>&1 || { cat $$folder/edit.log; echo "$(DIVIDER_NETLIST_FAULT): edit failed"; exit 1; }; \
	$(PART_ENV) CHECK_BUILD=$$folder/build DIVIDER_NETLIST=$$folder/$(TOP).v DIVIDER_ENGINE_NETLIST=$(DIVIDER_ENGINE_NETLIST) \
	  FLOW_HOME=$(FLOW_HOME) DIVIDER_TARGET="$(PART_ARGUMENT)$@" scripts/divider_align.sh > $$folder/check.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "divider_align passed on the netlist with $(DIVIDER_NETLIST_FAULT)"; exit 1; fi; \
	grep -q "^DIVIDER FAIL" $$folder/check.log || { tail -5 $$folder/check.log; echo "divider_align with $(DIVIDER_NETLIST_FAULT) failed without a bench result"; exit 1; }; \
	echo "divider_align fails on the netlist with $(DIVIDER_NETLIST_FAULT) as expected:"; grep -E "^(FAIL|DIVIDER)" $$folder/check.log | head -8

check-lanes:
	$(PART_ENV) CHECK_BUILD=$(CHECKS_BUILD) THREADS=4 scripts/lanes_latency.sh

check-latency-rated:
	$(PART_ENV) CHECK_BUILD=$(CHECKS_BUILD)/latency_rated scripts/latency_rated.sh

# Each check must fail on a copy of the project with its deliberate bug.
CHECK_FAULTS := fourstate:divider_no_reset_load:FOURSTATE_FAIL \
                divider_align:divider_short_stretch:DIVIDER_FAIL \
                lanes_latency:latency_bad_record:failed_on_more_than_latency \
                latency_rated:latency_bad_record:FAIL

check-faults:
	@for entry in $(CHECK_FAULTS); do \
	  script=$${entry%%:*}; rest=$${entry#*:}; fault=$${rest%%:*}; says=$$(echo $${rest#*:} | tr _ ' '); \
	  copy=$(CHECKS_BUILD)/faults/$$fault; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl tb tests $$copy/; \
	  patch -s -d $$copy -p1 < tests/faults/$$fault.patch || exit 1; \
	  $(PART_ENV) CHECK_ROOT=$$copy CHECK_BUILD=$$copy/build scripts/$$script.sh > $$copy/check.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "$$script passed with $$fault"; exit 1; fi; \
	  grep -q "$$says" $$copy/check.log || { echo "$$script with $$fault did not say '$$says'"; exit 1; }; \
	  echo "$$script fails with $$fault as expected: $$(grep -m1 "$$says" $$copy/check.log)"; \
	done

# Layout pictures for the run records
PICTURE = xvfb-run -a openroad -no_init -exit $(CURDIR)/flow/scripts/picture.tcl
.PHONY: pictures
pictures:
	mkdir -p runs/pictures
	PICTURE_ODB=$(ENGINE_RESULTS)/3_place.odb \
	  PICTURE_PNG=$(CURDIR)/runs/pictures/$(ENGINE)_place.png PICTURE_RESOLUTION=0.16 $(PICTURE)
	PICTURE_ODB=$(TOP_RESULTS)/3_place.odb \
	  PICTURE_PNG=$(CURDIR)/runs/pictures/$(TOP)_place.png PICTURE_RESOLUTION=0.2 $(PICTURE)

# Routed pictures of both levels' ECO databases
.PHONY: pictures-routed
pictures-routed:
	mkdir -p runs/pictures
	PICTURE_ROUTED=1 PICTURE_ODB=$(ENGINE_ECO_RESULTS)/6_final.odb \
	  PICTURE_PNG=$(CURDIR)/runs/pictures/$(ENGINE)_routed.png PICTURE_RESOLUTION=0.16 $(PICTURE)
	PICTURE_ROUTED=1 PICTURE_ODB=$(TOP_ECO_RESULTS)/6_final.odb \
	  PICTURE_PNG=$(CURDIR)/runs/pictures/$(TOP)_routed.png PICTURE_RESOLUTION=0.2 $(PICTURE)

# IR drop maps from the last full sign-off run of each level
.PHONY: pictures-ir
pictures-ir:
	python3 scripts/ir_map.py build/signoff/$(ENGINE)/ir/VDD.voltage.csv runs/pictures/$(ENGINE)_ir_vdd.png --scale 1.5
	python3 scripts/ir_map.py build/signoff/$(TOP)/ir/VDD.voltage.csv runs/pictures/$(TOP)_ir_vdd.png --scale 1.5 --zoom 2

# Report excerpts for the run records
.PHONY: excerpts
excerpts:
	$(PART_ENV) FLAT_BUILD=$(FLAT_BUILD) scripts/excerpts.sh
