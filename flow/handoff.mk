# Hand-off views of the routed levels

HANDOFF := build/handoff
HANDOFF_CORES := 3
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Final databases and layouts, and the folders that the views go to
HANDOFF_TILE_ODB ?= $(TILE_ECO_RESULTS)/6_final.odb
HANDOFF_TILE_GDS ?= $(TILE_ECO_RESULTS)/6_final.gds
HANDOFF_TILE_DIR ?= $(HANDOFF)/shf_tile
HANDOFF_TOP_ODB ?= $(TOP_ECO_RESULTS)/6_final.odb
HANDOFF_TOP_GDS ?= $(TOP_ECO_RESULTS)/6_final.gds
HANDOFF_TOP_DIR ?= $(HANDOFF)/dibbler_shf

# The top's settings define no typical corner, so its libraries are named here.
# The tile's views are those that the top was built with.
# A top with constraints of its own names them in HANDOFF_TOP_SDC.
HANDOFF_TOP_VARIABLES := TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(SRAM_LIB) $$(TILE_VIEWS)/shf_tile_typical.lib' \
	HANDOFF_SUPPLY_LAYER=M9 $(if $(HANDOFF_TOP_SDC),SDC_FILE=$(HANDOFF_TOP_SDC))

# The SRAM model has no layout of its own.
HANDOFF_TOP_EMPTY := fakeram7_64x256

# Run a hand-off script in ORFS
# Arguments: level, work folder, views folder, script, log name, variables.
# ORFS's work folder moves under build/handoff, so that nothing is written
# into the flow's own results and logs.
handoff_run = $(call orfs,$(1),$(2),run WORK_HOME=$(CURDIR)/$(HANDOFF)/work/$(2) \
	NUM_CORES=$(HANDOFF_CORES) HANDOFF_DIR=$(abspath $(3)) \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/$(4) RUN_LOG_NAME_STEM=$(5) $(6))

# Write the views of one level
# Arguments: level, work folder, views folder, database, GDS, variables
define handoff_views
	@echo "handoff: $(1) from $(4)"
	@for file in $(4) $(5); do \
	  [ -f $$file ] || { echo "handoff: FAIL, $$file is missing"; exit 1; }; \
	done
	rm -rf $(3) && mkdir -p $(3)
	cp $(5) $(3)/$(1).gds
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_run,$(1),$(2),$(3),handoff_extract.tcl,extract_$$corner,HANDOFF_ODB=$(abspath $(4)) CORNERS=$$corner $(6)) || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_run,$(1),$(2),$(3),handoff_liberty.tcl,liberty_$$corner,HANDOFF_ODB=$(abspath $(4)) CORNERS=$$corner $(6)) || exit 1; \
	done
	$(call handoff_run,$(1),$(2),$(3),handoff_netlist.tcl,netlist,HANDOFF_ODB=$(abspath $(4)) CORNERS=slow $(6))
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_run,$(1),$(2),$(3),handoff_sdc.tcl,sdc_$$mode,HANDOFF_ODB=$(abspath $(4)) CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODE=$$mode $(6)) || exit 1; \
	done
endef

# Read the views of one level back, each by a fresh run
# Arguments: level, work folder, views folder, variables, cells without layout
define handoff_check
	@echo "handoff: reading back $(3)"
	$(PYTHON) flow/scripts/handoff_check_gds.py $(3)/$(1).gds $(1) $(if $(5),--allow-empty '$(5)')
	$(call handoff_run,$(1),$(2),$(3),handoff_check_lef.tcl,check_lef,CORNERS=slow $(4))
	$(call handoff_run,$(1),$(2),$(3),handoff_check_liberty.tcl,check_liberty,CORNERS="$(HANDOFF_CORNERS)" $(4))
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_run,$(1),$(2),$(3),handoff_check_timing.tcl,check_timing_$$mode,CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODE=$$mode $(4)) || exit 1; \
	done
	@echo "handoff: every view in $(3) reads back"
endef

.PHONY: handoff handoff-tile handoff-top handoff-check-tile handoff-check-top test-handoff

# The levels run one after the other to stay within the thread budget.
handoff:
	$(MAKE) --no-print-directory handoff-tile
	$(MAKE) --no-print-directory handoff-top

handoff-tile:
	$(call handoff_views,shf_tile,tile,$(HANDOFF_TILE_DIR),$(HANDOFF_TILE_ODB),$(HANDOFF_TILE_GDS),)
	$(call handoff_check,shf_tile,tile,$(HANDOFF_TILE_DIR),,)

handoff-top:
	$(call handoff_views,dibbler_shf,top,$(HANDOFF_TOP_DIR),$(HANDOFF_TOP_ODB),$(HANDOFF_TOP_GDS),$(HANDOFF_TOP_VARIABLES))
	$(call handoff_check,dibbler_shf,top,$(HANDOFF_TOP_DIR),$(HANDOFF_TOP_VARIABLES),$(HANDOFF_TOP_EMPTY))

handoff-check-tile:
	$(call handoff_check,shf_tile,tile,$(HANDOFF_TILE_DIR),,)

handoff-check-top:
	$(call handoff_check,dibbler_shf,top,$(HANDOFF_TOP_DIR),$(HANDOFF_TOP_VARIABLES),$(HANDOFF_TOP_EMPTY))

# The read-back must fail on damaged views of the tile
test-handoff:
	sh tests/handoff_bad.sh
