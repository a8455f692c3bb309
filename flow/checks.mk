# Own sign-off checks

CHECKS_BUILD := build/checks
CHECK_STAGES := 6_final 5_route 4_cts 3_place
CHECK_MODES := func shift
CHECK_CORES := 2
RESET_WINDOW_CORNERS := SS TT FF
TILE_SIGNOFF := build/signoff/shf_tile
TOP_SIGNOFF := build/signoff/dibbler_shf

# A level's files come from its sign-off run once that has a layout, and
# until then from the flow's latest database with estimated parasitics.
level_dir = $(if $(wildcard $(1)/layout/final.v),$(1),$(CHECKS_BUILD)/$(2))
level_netlist = $(firstword $(wildcard $(1)/layout/final.v) $(CHECKS_BUILD)/$(2)/final.v)
latest_odb = $(firstword $(wildcard $(foreach stage,$(CHECK_STAGES),$(1)/$(stage).odb)))

TILE_CHECK_DIR = $(call level_dir,$(TILE_SIGNOFF),tile)
TOP_CHECK_DIR = $(call level_dir,$(TOP_SIGNOFF),top)
check_env = FLOW_HOME=$(FLOW_HOME) CHECK_TOP=$(TOP_CHECK_DIR) CHECK_TILE=$(TILE_CHECK_DIR)

# Export a level that has no sign-off run yet
export_level = \
	if [ -f $(1)/layout/final.v ]; then \
	  echo "checks: $(2) from $(1)"; \
	else \
	  odb=$(call latest_odb,$(3)); \
	  [ -n "$$odb" ] || { echo "checks: FAIL, no database for $(2)"; exit 1; }; \
	  echo "checks: $(2) from $$odb"; \
	  [ $(CHECKS_BUILD)/$(2)/final.v -nt $$odb ] && exit 0; \
	  CHECK_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) CHECK_ODB=$$odb CHECK_OUT=$(CHECKS_BUILD)/$(2) $(4) \
	    openroad -no_init -threads $(CHECK_CORES) -exit scripts/checks/level_netlist.tcl \
	    > $(CHECKS_BUILD)/$(2)_export.log 2>&1 || { echo "checks: FAIL, see $(CHECKS_BUILD)/$(2)_export.log"; exit 1; }; \
	fi

.PHONY: checks checks-levels check-flat-timing check-vt-share check-port-clock check-reset-windows test-checks

checks-levels:
	@mkdir -p $(CHECKS_BUILD)
	@$(call export_level,$(TILE_SIGNOFF),tile,$(TILE_RESULTS),)
	@$(call export_level,$(TOP_SIGNOFF),top,$(TOP_RESULTS),CHECK_TILE_LIB=$(TILE_VIEWS)/shf_tile_slow.lib)

run_flat_timing = $(check_env) CHECK_REPORTS=$(CHECKS_BUILD)/$(1) sta -no_init -no_splash -threads $(CHECK_CORES) -exit scripts/checks/flat_timing.tcl
run_vt_share = $(PYTHON) scripts/checks/vt_share.py --top $(call level_netlist,$(TOP_SIGNOFF),top) \
	--tile $(call level_netlist,$(TILE_SIGNOFF),tile)
run_port_clock = $(check_env) CHECK_MODE=$(1) sta -no_init -no_splash -threads $(CHECK_CORES) -exit scripts/checks/port_clock.tcl
run_reset_windows = $(check_env) CHECK_CORNER=$(1) sta -no_init -no_splash -threads $(CHECK_CORES) -exit scripts/checks/reset_windows.tcl

check-flat-timing: checks-levels
	$(call run_flat_timing,reports)

check-vt-share: checks-levels
	$(run_vt_share)

check-port-clock: checks-levels
	@status=0; \
	$(foreach mode,$(CHECK_MODES),$(call run_port_clock,$(mode)) || status=1;) \
	exit $$status

check-reset-windows: checks-levels
	@status=0; \
	$(foreach corner,$(RESET_WINDOW_CORNERS),$(call run_reset_windows,$(corner)) || status=1;) \
	exit $$status

# Run every check, and fail at the end if one failed
checks: checks-levels
	@failed=""; \
	$(call run_flat_timing,reports) || failed="$$failed flat_timing"; \
	$(run_vt_share) || failed="$$failed vt_share"; \
	$(foreach mode,$(CHECK_MODES),$(call run_port_clock,$(mode)) || failed="$$failed port_clock/$(mode)";) \
	$(foreach corner,$(RESET_WINDOW_CORNERS),$(call run_reset_windows,$(corner)) || failed="$$failed reset_windows/$(corner)";) \
	if [ -n "$$failed" ]; then echo "checks: FAIL in$$failed"; exit 1; fi; \
	echo "checks: PASS"

# Run a check that must fail: name, command, line that each failure prints,
# and how many such lines are expected
define expect_failure
	@echo "test-checks: $(1) on its bad input"
	@$(2) > $(CHECKS_BUILD)/test_$(1).log 2>&1; status=$$?; \
	grep -E '$(3)' $(CHECKS_BUILD)/test_$(1).log; \
	if [ $$status -eq 0 ]; then echo "test-checks: FAIL, $(1) passed its bad input"; exit 1; fi; \
	if [ $$(grep -cE '$(3)' $(CHECKS_BUILD)/test_$(1).log) -ne $(4) ]; then \
	  echo "test-checks: FAIL, $(1) did not fail on $(4) items, see $(CHECKS_BUILD)/test_$(1).log"; exit 1; fi; \
	echo "test-checks: $(1) failed as expected"
endef

# Require each check to fail on a bad input or a tightened limit. No slack
# reaches 1000 ps, so every corner of the flat check must fail, and the tile's
# port registers lie more than 1 ps from their mean at every corner. No reset
# pin is sampled 1000 ps after the clk edge, so both windows fail at FF.
test-checks: checks-levels
	$(call expect_failure,vt_share,$(PYTHON) scripts/checks/vt_share.py \
	  --top tests/cases/vt_share_bad.v --tile tests/cases/vt_share_bad.v,^vt_share: (tile|total) .*FAIL$$,2)
	$(call expect_failure,flat_timing,CHECK_MARGIN_PS=1000 $(call run_flat_timing,test_reports),^flat: (setup|hold) .*FAIL$$,3)
	$(call expect_failure,port_clock,CHECK_EXTRA_SDC=tests/cases/clock_slew_bad.sdc CHECK_PORT_SKEW_PS=1 \
	  $(call run_port_clock,func),^port_clock: (slew func|tile) .*FAIL$$,6)
	$(call expect_failure,reset_windows,CHECK_RESET_FROM_PS=1000 $(call run_reset_windows,FF),^reset_windows: FF .*FAIL$$,2)
	@echo "test-checks: every check failed on its bad input"

# The tile's views must stay those of release 1.0. The manifest holds their
# hashes from two rebuilds of release 1.0's files (runs 033 and 035); the tile's
# stage inputs are unchanged since release 1.0.
.PHONY: tile-views test-view-manifest
tile-views:
	$(PYTHON) scripts/view_manifest.py check $(TILE_VIEWS) flow/shf_tile/views.sha256

test-view-manifest:
	PYTHON=$(PYTHON) sh tests/view_manifest_bad.sh
