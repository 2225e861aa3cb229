# CARPO-MD build targets

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
BUILD := $(CURDIR)/build

# Parts: PART=lanes2 is the released block (md_engine, carpo_md), PART=lanes4
# the speed grade with four rate lanes (md_engine_lanes4, carpo_md_lanes4).
# Each part has its own flow settings, build folders and stamps; the speed
# grade's settings are read over the released block's.
PART ?= lanes2
ifeq ($(PART),lanes2)
SUFFIX :=
else ifeq ($(PART),lanes4)
SUFFIX := _lanes4
else
$(error PART is lanes2 or lanes4, not $(PART))
endif
ENGINE := md_engine$(SUFFIX)
TOP := carpo_md$(SUFFIX)
STAMPS := $(BUILD)/flow/stamps$(SUFFIX)

.DEFAULT_GOAL := all
.PHONY: all FORCE
all: top-place

# The platform overwrites DONT_USE_CELLS, so it goes on make's command line.
# DFFHQx4 has no scan twin, so the flops must come out as DFFHQN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"
ORFS_engine = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(ENGINE)/config.mk WORK_HOME=$(BUILD)/$(ENGINE)
ORFS_engine_back = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(ENGINE)/backend.mk WORK_HOME=$(BUILD)/$(ENGINE)
ORFS_top = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(TOP)/config.mk WORK_HOME=$(BUILD)/$(TOP)
ORFS_top_back = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(TOP)/backend.mk WORK_HOME=$(BUILD)/$(TOP)

ENGINE_RESULTS := $(BUILD)/$(ENGINE)/results/asap7/$(ENGINE)/base
TOP_RESULTS := $(BUILD)/$(TOP)/results/asap7/$(TOP)/base

# Inputs of each stage
ENGINE_RTL = $(sort $(wildcard rtl/engine/*.v)) rtl/lib/md_clock_gate.v
TOP_RTL = $(sort $(wildcard rtl/top/*.v) $(wildcard rtl/lib/cm_*.v))

# The speed grade's own settings (flow/md_engine_lanes4, flow/carpo_md_lanes4)
# are inputs of every stage of its level.
PART_ENGINE := $(if $(SUFFIX),$(sort $(wildcard flow/$(ENGINE)/*.mk flow/$(ENGINE)/*.tcl)))
PART_TOP := $(if $(SUFFIX),$(sort $(wildcard flow/$(TOP)/*.mk)))
ENGINE_COMMON := flow/md_engine/config.mk flow/md_engine/flow.sdc flow/md_engine/func.sdc $(PART_ENGINE)
ENGINE_BACK := $(ENGINE_COMMON) flow/md_engine/backend.mk
inputs_engine_synth = $(ENGINE_COMMON) $(ENGINE_RTL)
inputs_engine_floorplan = $(ENGINE_COMMON) flow/md_engine/macros.tcl flow/md_engine/pdn.tcl flow/scripts/scan_swap.tcl
inputs_engine_place = $(ENGINE_COMMON) flow/md_engine/pins.tcl flow/scripts/scan_stitch.tcl
inputs_engine_cts = $(ENGINE_BACK) flow/md_engine/pre_cts.tcl flow/md_engine/gate_clusters.tcl \
  flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl
inputs_engine_route = $(ENGINE_BACK) flow/md_engine/strap_ends.tcl
inputs_engine_final = $(ENGINE_BACK)
inputs_engine_views = flow/md_engine/func.sdc flow/scripts/write_views.tcl

TOP_COMMON := flow/carpo_md/config.mk flow/carpo_md/flow.sdc flow/carpo_md/func.sdc $(PART_TOP)
inputs_top_synth = $(TOP_COMMON) $(TOP_RTL)
inputs_top_floorplan = $(TOP_COMMON) flow/carpo_md/macros.tcl flow/carpo_md/pdn.tcl flow/scripts/scan_swap.tcl
inputs_top_place = $(TOP_COMMON) flow/scripts/released_pins.tcl flow/carpo_md/released_pins.csv \
  flow/scripts/scan_stitch.tcl
# The top's back end reads the engine's views, and its final stage the GDS
# of the engine's ECO database.
TOP_BACK := $(TOP_COMMON) flow/carpo_md/backend.mk
inputs_top_cts = $(TOP_BACK) flow/carpo_md/pre_cts.tcl flow/carpo_md/post_cts.tcl flow/carpo_md/clock_floor.tcl flow/carpo_md/hold.tcl \
  flow/carpo_md/shift.sdc \
  $(wildcard $(ENGINE_VIEW_HOME)/$(ENGINE)*)
inputs_top_route = $(TOP_BACK)
inputs_top_final = $(TOP_BACK) $(wildcard $(ENGINE_ECO_RESULTS)/6_final.gds)

# Content stamps
# A stage's .sum holds the hashes of its inputs and of the stage before it.
# It is rewritten only when that content changes, so make reruns a stage on a
# changed input and never on a touched one. A stage's settings that live in
# this file (settings_STAGE) go into its .sum as well.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(inputs_$*) $(previous_$*); echo '$(settings_$*)'; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

previous_engine_floorplan = $(STAMPS)/engine_synth.done
previous_engine_place = $(STAMPS)/engine_floorplan.done
previous_engine_cts = $(STAMPS)/engine_place.done
previous_engine_route = $(STAMPS)/engine_cts.done
previous_engine_final = $(STAMPS)/engine_route.done

# The top reads the engine's views from the ECO database, its hand-off.
# CI builds the top's front end from views of the placed engine
# (ENGINE_VIEW_SOURCE=3_place).
ENGINE_VIEW_SOURCE ?= eco
ENGINE_VIEW_HOME := $(BUILD)/$(ENGINE)_views
view_stage_3_place = place
view_stage_4_cts = cts
view_stage_6_final = final
view_stage_eco = eco
view_odb = $(if $(filter eco,$(1)),$(ENGINE_ECO_RESULTS)/6_final.odb,$(ENGINE_RESULTS)/$(1).odb)
previous_engine_views = $(STAMPS)/engine_$(view_stage_$(ENGINE_VIEW_SOURCE)).done
previous_top_synth = $(STAMPS)/engine_views.done
previous_top_floorplan = $(STAMPS)/top_synth.done
previous_top_place = $(STAMPS)/top_floorplan.done
previous_top_cts = $(STAMPS)/top_place.done
previous_top_route = $(STAMPS)/top_cts.done
previous_top_final = $(STAMPS)/top_route.done

STAGES := engine_synth engine_floorplan engine_place engine_cts engine_route engine_final engine_views \
          top_synth top_floorplan top_place top_cts top_route top_final
$(foreach stage,$(STAGES),$(eval $(STAMPS)/$(stage).sum: $(previous_$(stage))))

# Stages
# Each stage is cleaned and rerun as a whole; ORFS's own date rules then
# rerun the stages after it. The engine's back end reads its own settings
# over the front end's (ORFS_engine_back), and its final stage is ORFS's finish.
orfs_target_final = finish

define orfs_stage
.PHONY: $(1)-$(2)
$(1)-$(2): $(STAMPS)/$(1)_$(2).done
$(STAMPS)/$(1)_$(2).done: $(STAMPS)/$(1)_$(2).sum $(previous_$(1)_$(2))
	$$(ORFS_$(1)$(3)) clean_$(or $(orfs_target_$(2)),$(2))
	$$(ORFS_$(1)$(3)) $(or $(orfs_target_$(2)),$(2))
	cp $$< $$@
endef

$(foreach stage,synth floorplan place,$(eval $(call orfs_stage,engine,$(stage))))
$(foreach stage,cts route final,$(eval $(call orfs_stage,engine,$(stage),_back)))
$(foreach stage,synth floorplan place,$(eval $(call orfs_stage,top,$(stage))))
$(foreach stage,route final,$(eval $(call orfs_stage,top,$(stage),_back)))

# Top clock tree
# The flow repairs the top at the slow corner only. Sessions of their own
# then repair hold at the fast corner with the flow's SDC, and in shift at
# both corners, before routing. A last session at the slow corner with the
# flow's SDC catches what the others' moves undid: at four lanes, chain links
# from clk_core registers into clk_half ones came out of routing 2.9 ps under
# func hold at SS.
TOP_HOLD_SESSIONS := flow:fast shift:slow shift:fast flow:slow
settings_top_cts = TOP_HOLD_SESSIONS=$(TOP_HOLD_SESSIONS)
.PHONY: top-cts
top-cts: $(STAMPS)/top_cts.done
$(STAMPS)/top_cts.done: $(STAMPS)/top_cts.sum $(previous_top_cts)
	$(ORFS_top_back) clean_cts
	$(ORFS_top_back) cts
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_1_slow.odb
	input=4_1_slow.odb; \
	for session in $(TOP_HOLD_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; output=4_2_hold_$${mode}_$${corner}.odb; \
	  rm -f $(TOP_RESULTS)/$$output; \
	  $(ORFS_top_back) CORNERS=$$corner HOLD_SDC=$(CURDIR)/flow/carpo_md/$$mode.sdc \
	    HOLD_IN=$$input HOLD_OUT=$$output RUN_SCRIPT=$(CURDIR)/flow/carpo_md/hold.tcl \
	    RUN_LOG_NAME_STEM=4_2_hold_$${mode}_$${corner} run || exit 1; \
	  test -f $(TOP_RESULTS)/$$output || exit 1; \
	  input=$$output; \
	done; \
	cp $(TOP_RESULTS)/$$input $(TOP_RESULTS)/4_cts.odb
	cp $< $@

# Engine views for the top
# One session per corner: with both corners loaded, the fast view would get
# the slow clock-to-output.
.PHONY: engine-views
engine-views: $(STAMPS)/engine_views.done
$(STAMPS)/engine_views.done: $(STAMPS)/engine_views.sum $(previous_engine_views)
	rm -rf $(ENGINE_VIEW_HOME)
	for corner in slow fast typ; do \
	  $(ORFS_engine) VIEW_CORNER=$$corner VIEW_ODB=$(call view_odb,$(ENGINE_VIEW_SOURCE)) \
	    VIEW_OUT=$(ENGINE_VIEW_HOME) VIEW_SDC=$(CURDIR)/flow/md_engine/func.sdc \
	    VIEW_TREE_BUILT=$(if $(filter 3_place,$(ENGINE_VIEW_SOURCE)),0,1) \
	    VIEW_ROUTED=$(if $(filter eco 6_final,$(ENGINE_VIEW_SOURCE)),1,0) \
	    RUN_LOG_NAME_STEM=views_$$corner RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl run || exit 1; \
	  test -f $(ENGINE_VIEW_HOME)/$(ENGINE)_$$corner.lib || exit 1; \
	done
	test -f $(ENGINE_VIEW_HOME)/$(ENGINE).lef
	cp $< $@

# Engine ECO
# A script on a copy of the routed engine, in a build folder of its own.
# ORFS's run target ends in tee, so the written database is the test of success.
ENGINE_ECO_HOME := $(BUILD)/$(ENGINE)_eco
ENGINE_ECO_RESULTS := $(ENGINE_ECO_HOME)/results/asap7/$(ENGINE)/base
ORFS_engine_eco = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(ENGINE)/backend.mk WORK_HOME=$(ENGINE_ECO_HOME)
inputs_engine_eco = $(ENGINE_BACK) flow/md_engine/eco.tcl flow/md_engine/gate_balance.tcl flow/scripts/eco_parasitics.tcl flow/scripts/eco_route.tcl flow/scripts/slew_sizing.tcl flow/scripts/slew_split.tcl scripts/eco_session.sh
previous_engine_eco = $(STAMPS)/engine_final.done
$(STAMPS)/engine_eco.sum: $(previous_engine_eco)

.PHONY: engine-eco
engine-eco: $(STAMPS)/engine_eco.done
$(STAMPS)/engine_eco.done: $(STAMPS)/engine_eco.sum $(previous_engine_eco)
	rm -rf $(ENGINE_ECO_HOME)/results $(ENGINE_ECO_HOME)/logs $(ENGINE_ECO_HOME)/reports $(ENGINE_ECO_HOME)/objects \
	  $(ENGINE_ECO_HOME)/parasitics
	mkdir -p $(ENGINE_ECO_HOME)/parasitics
	$(ORFS_engine_eco) ECO_SOURCE=$(ENGINE_RESULTS) ECO_SPEF=$(ENGINE_ECO_HOME)/parasitics/routed.spef \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_parasitics.tcl RUN_LOG_NAME_STEM=6_eco_parasitics run
	test -s $(ENGINE_ECO_HOME)/parasitics/routed.spef
	scripts/eco_session.sh $(ENGINE_ECO_HOME)/logs/asap7/$(ENGINE)/base/6_eco.log $(ENGINE_ECO_HOME)/reroute_pins.txt \
	  $(ORFS_engine_eco) ECO_SOURCE=$(ENGINE_RESULTS) ECO_SPEF=$(ENGINE_ECO_HOME)/parasitics/routed.spef \
	  RUN_SCRIPT=$(CURDIR)/flow/md_engine/eco.tcl RUN_LOG_NAME_STEM=6_eco run
	test -f $(ENGINE_ECO_RESULTS)/6_final.def
	$(ORFS_engine_eco) do-gds
	cp $< $@

# Top ECO
# A script on a copy of the routed top, in a build folder of its own; the
# flow's final report and GDS stages then run on its result. Its database is
# the top's hand-off. The delay cells for func hold at the fast corner are
# chosen in a session with that corner alone (eco_hold.tcl).
TOP_ECO_HOME := $(BUILD)/$(TOP)_eco
TOP_ECO_RESULTS := $(TOP_ECO_HOME)/results/asap7/$(TOP)/base
ORFS_top_eco = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$(TOP)/backend.mk WORK_HOME=$(TOP_ECO_HOME)
inputs_top_eco = $(TOP_BACK) flow/carpo_md/eco.tcl flow/carpo_md/clock_floor.tcl flow/carpo_md/func.sdc flow/scripts/eco_hold.tcl flow/scripts/eco_site.tcl flow/scripts/eco_parasitics.tcl flow/scripts/eco_route.tcl flow/scripts/slew_sizing.tcl flow/scripts/slew_split.tcl scripts/eco_session.sh
previous_top_eco = $(STAMPS)/top_final.done
$(STAMPS)/top_eco.sum: $(previous_top_eco)

.PHONY: top-eco
top-eco: $(STAMPS)/top_eco.done
$(STAMPS)/top_eco.done: $(STAMPS)/top_eco.sum $(previous_top_eco)
	rm -rf $(TOP_ECO_HOME)/results $(TOP_ECO_HOME)/logs $(TOP_ECO_HOME)/reports $(TOP_ECO_HOME)/objects \
	  $(TOP_ECO_HOME)/parasitics
	mkdir -p $(TOP_ECO_HOME)/parasitics
	$(ORFS_top_eco) ECO_SOURCE=$(TOP_RESULTS) ECO_SPEF=$(TOP_ECO_HOME)/parasitics/routed.spef \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_parasitics.tcl RUN_LOG_NAME_STEM=6_eco_parasitics run
	test -s $(TOP_ECO_HOME)/parasitics/routed.spef
	$(ORFS_top_eco) ECO_SOURCE=$(TOP_RESULTS) ECO_SPEF=$(TOP_ECO_HOME)/parasitics/routed.spef \
	  ECO_HOLD_SDC=$(CURDIR)/flow/carpo_md/func.sdc RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl \
	  RUN_LOG_NAME_STEM=6_eco_hold run
	test -f $(TOP_ECO_HOME)/parasitics/routed.spef.hold
	scripts/eco_session.sh $(TOP_ECO_HOME)/logs/asap7/$(TOP)/base/6_eco.log $(TOP_ECO_HOME)/reroute_pins.txt \
	  $(ORFS_top_eco) ECO_SOURCE=$(TOP_RESULTS) ECO_SPEF=$(TOP_ECO_HOME)/parasitics/routed.spef \
	  RUN_SCRIPT=$(CURDIR)/flow/carpo_md/eco.tcl RUN_LOG_NAME_STEM=6_eco run
	test -f $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(ORFS_top_eco) do-6_report do-gds
	test -f $(TOP_ECO_RESULTS)/6_final.gds
	cp $< $@

# Floorplan and scan check
# The speed grade's levels are held to the released levels' targets.
CHECK = openroad -exit -no_init $(CURDIR)/scripts/check_floorplan.tcl
CHECK_ENGINE_LEVEL = CHECK_LEVEL=$(ENGINE) CHECK_TARGETS=md_engine CHECK_CONFIG=flow/$(ENGINE)/config.mk
.PHONY: check-floorplan check-floorplan-engine check-floorplan-top check-floorplan-bad
check-floorplan: check-floorplan-engine check-floorplan-top check-floorplan-bad

check-floorplan-engine: $(STAMPS)/engine_place.done
	$(CHECK_ENGINE_LEVEL) CHECK_ODB=$(ENGINE_RESULTS)/3_place.odb $(CHECK)

check-floorplan-top: $(STAMPS)/top_place.done
	CHECK_LEVEL=$(TOP) CHECK_TARGETS=carpo_md CHECK_ENGINE=$(ENGINE) CHECK_ODB=$(TOP_RESULTS)/3_place.odb \
	CHECK_ENGINE_ODB=$(ENGINE_RESULTS)/3_place.odb CHECK_CONFIG=flow/$(TOP)/config.mk $(CHECK)

# The broken floorplan must fail, and with each expected failure.
BAD_CASE := tests/cases/floorplan_bad
BAD_BUILD := $(BUILD)/flow/floorplan_bad$(SUFFIX)
check-floorplan-bad: $(STAMPS)/engine_place.done
	@mkdir -p $(BAD_BUILD)
	BAD_IN=$(ENGINE_RESULTS)/3_place.odb BAD_OUT=$(BAD_BUILD)/3_place.odb \
	  openroad -exit -no_init $(BAD_CASE)/edits.tcl > $(BAD_BUILD)/edits.log 2>&1
	$(CHECK_ENGINE_LEVEL) CHECK_ODB=$(BAD_BUILD)/3_place.odb CHECK_PENDING=/dev/null \
	  $(CHECK) > $(BAD_BUILD)/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)' $(BAD_BUILD)/check.log; \
	  test $$status -ne 0 || { echo "the broken floorplan passed"; exit 1; }
	@while read name; do \
	  pattern=$$(echo "$$name" | sed 's/\*/[^ ]*/g'); \
	  grep -q "^FAIL $$pattern " $(BAD_BUILD)/check.log || { echo "no FAIL for $$name"; exit 1; }; \
	done < $(BAD_CASE)/expected_failures
	@echo "broken floorplan rejected as expected"

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)/$(ENGINE) $(BUILD)/$(TOP) $(STAMPS)

# Simulation checks and continuous integration
include mk/checks.mk mk/ci.mk mk/levels.mk mk/handoff.mk mk/flat.mk

FORCE:
