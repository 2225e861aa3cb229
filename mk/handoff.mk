# Hand-off views of both levels: GDS, LEF, Liberty at SS and FF, netlist,
# SPEF, SDC for each mode and pin order

HANDOFF := $(BUILD)/handoff
HANDOFF_SCRIPT := $(CURDIR)/scripts/handoff.tcl

# $(1) ORFS command, $(2) level, $(3) database, $(4) flow folder
define handoff_level
	rm -rf $(HANDOFF)/$(2)
	for corner in slow fast; do \
	  $(1) HANDOFF_TASK=view HANDOFF_LEVEL=$(2) HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF)/$(2) \
	    HANDOFF_ODB=$(3) HANDOFF_SDC=$(CURDIR)/flow/$(4)/func.sdc \
	    RUN_SCRIPT=$(HANDOFF_SCRIPT) RUN_LOG_NAME_STEM=handoff_$$corner run || exit 1; \
	  test -f $(HANDOFF)/$(2)/$(2)_$$corner.lib || exit 1; \
	done
	for mode in func shift; do \
	  $(1) HANDOFF_TASK=sdc HANDOFF_LEVEL=$(2) HANDOFF_CORNER=slow HANDOFF_MODE=$$mode HANDOFF_OUT=$(HANDOFF)/$(2) \
	    HANDOFF_ODB=$(3) HANDOFF_SDC=$(CURDIR)/flow/$(4)/$$mode.sdc \
	    RUN_SCRIPT=$(HANDOFF_SCRIPT) RUN_LOG_NAME_STEM=handoff_$$mode run || exit 1; \
	  test -f $(HANDOFF)/$(2)/$(2).$$mode.sdc || exit 1; \
	done
	cp $(dir $(3))6_final.gds $(HANDOFF)/$(2)/$(2).gds
	for view in lef spef v pins.csv; do test -s $(HANDOFF)/$(2)/$(2).$$view || exit 1; done
endef

.PHONY: handoff handoff-engine handoff-top
handoff: handoff-engine handoff-top

handoff-engine: $(STAMPS)/engine_eco.done
	$(call handoff_level,$(ORFS_engine_eco),md_engine,$(ENGINE_ECO_RESULTS)/6_final.odb,md_engine)

handoff-top: $(STAMPS)/top_eco.done
	$(call handoff_level,$(ORFS_top_eco),carpo_md,$(TOP_ECO_RESULTS)/6_final.odb,carpo_md)
