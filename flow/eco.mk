# Release 1.1: functional ECO on the released top

# Patched copy of the sources
# Release 1.0's rtl/, tb/ and constraints stay as they are, so that make still
# rebuilds its database. The patches in eco/ apply to a copy, and the copy's
# design file names the copied sources. The copy is made again only when a
# patch or a source changes, since steps that run side by side read it.
ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source

ECO_SOURCE_INPUTS = $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv $(addprefix tests/scan/*.,py sv sh tcl rst)) design.json \
	$(TOP_SDC)
eco-source:
	$(call stage,eco-source,$(ECO_SOURCE_INPUTS),\
	  rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/tests $(ECO_SOURCE)/constraints && \
	  cp -r rtl tb $(ECO_SOURCE)/ && cp -r tests/scan $(ECO_SOURCE)/tests/ && cp $(TOP_SDC) $(ECO_SOURCE)/constraints/ && \
	  for patch in $(ECO_PATCHES); do echo "eco-source: applying $$patch"; patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done && \
	  sed -e 's#"rtl/#"$(ECO_SOURCE)/rtl/#' -e 's#"tb/#"$(ECO_SOURCE)/tb/#' design.json > $(ECO_BUILD)/design.json,,\
	  $(ECO_BUILD)/design.json $(ECO_SOURCE)/rtl/dibbler_shf.sv $(ECO_SDC))

# The patched constraints, which sign-off and the hand-off views of the
# patched top read
ECO_SDC := $(ECO_SOURCE)/constraints/dibbler_shf.sdc

# Synthesis of the patched RTL, as the top's own synthesis with the copy's sources
# The result is sign-off's files.synth, against which equiv proves the ECO.
ECO_SYNTH_RESULTS := $(FLOW_BUILD)/top/results/asap7/dibbler_shf/eco_synth
ECO_RTL = $(abspath $(ECO_SOURCE)/rtl/shf_pkg.sv) \
	$(patsubst rtl/%,$(abspath $(ECO_SOURCE))/rtl/%,$(filter-out rtl/shf_pkg.sv,$(wildcard rtl/*.sv)))
ECO_TILE_EARLY_VIEWS ?= $(CURDIR)/$(TILE_EARLY_VIEWS)

.PHONY: eco-synth

eco-synth: eco-source $(TOP_SYNTH_TILE)
	$(call stage,eco-synth,eco/rtl.patch $(wildcard rtl/*.sv) $(TILE_EARLY_VIEWS)/shf_tile.lef $(TOP_SDC) $(TOP_CONFIG) flow/scripts/wire_rc.tcl,\
	  $(call orfs,dibbler_shf,top,clean_synth FLOW_VARIANT=eco_synth TILE_VIEWS=$(ECO_TILE_EARLY_VIEWS)) && \
	  $(call orfs,dibbler_shf,top,synth FLOW_VARIANT=eco_synth VERILOG_FILES="$(ECO_RTL)" TILE_VIEWS=$(ECO_TILE_EARLY_VIEWS)))

# Patch the released top's final database
# The ECO starts from release 1.0's final database each time, and writes the
# final database, GDS and netlist of its own flow variant.
ECO_PATCH_RESULTS := $(FLOW_BUILD)/top/results/asap7/dibbler_shf/eco_patch
ECO_PATCH_INPUTS := flow/dibbler_shf/eco_patch.tcl flow/dibbler_shf/eco_logic.tcl

.PHONY: eco-patch signoff-eco eco-check-layout eco-scan-flush eco-checks eco-handoff

eco-patch: top-final eco-synth
	$(call stage,eco-patch,$(FLOW_STAMPS)/top-final $(FLOW_STAMPS)/eco-synth $(ECO_PATCH_INPUTS),\
	  mkdir -p $(ECO_PATCH_RESULTS) && rm -f $(ECO_PATCH_RESULTS)/* && \
	  cp $(TOP_ECO_RESULTS)/6_final.odb $(ECO_PATCH_RESULTS)/5_route.odb && \
	  cp $(TOP_ECO_RESULTS)/6_final.sdc $(ECO_PATCH_RESULTS)/5_route.sdc && \
	  $(call orfs,dibbler_shf,top,run FLOW_VARIANT=eco_patch RUN_SCRIPT=$(CURDIR)/flow/dibbler_shf/eco_patch.tcl \
	    RUN_LOG_NAME_STEM=eco_patch) && \
	  $(call orfs,dibbler_shf,top,FLOW_VARIANT=eco_patch do-finish) && \
	  $(call orfs,dibbler_shf,top,FLOW_VARIANT=eco_patch do-gds),,\
	  $(ECO_PATCH_RESULTS)/6_final.odb $(ECO_PATCH_RESULTS)/6_final.gds)

# Sign-off of the patched top, with release 1.0's limits
# Its check 'levels' reads the tile's run, so run the tile's first.
ECO_SIGNOFF := build/signoff/dibbler_shf-eco
signoff-eco: eco-patch
	signoff run signoff/dibbler_shf_eco.toml --out $(ECO_SIGNOFF) -j $(FLOW_SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Own checks on the patched top
# These name the ECO's files directly, so that none of release 1.0's stages is
# asked to run again.
eco-check-layout:
	openroad -python -exit scripts/check_floorplan.py -- --level top --stage final \
	  --config $(TOP_CONFIG) $(ECO_PATCH_RESULTS)/6_final.odb

# The patched scan flush also requires every SRAM enable at 0 in shift.
ECO_SCAN_FLUSH = $(PYTHON) $(ECO_SOURCE)/tests/scan/scan_flush.py --sram macros/fakeram7_64x256.sv \
	--simulator $(SCAN_SIMULATOR)

eco-scan-flush: eco-source
	$(ECO_SCAN_FLUSH) --top shf_tile --macros 0 --netlist $(SCAN_TILE_NETLIST) --out $(SCAN_BUILD)/eco-tile
	$(ECO_SCAN_FLUSH) --top dibbler_shf --macros 16 --netlist $(ECO_PATCH_RESULTS)/6_final.v \
	  --netlist $(SCAN_TILE_NETLIST) --out $(SCAN_BUILD)/eco-top

eco-checks:
	$(MAKE) --no-print-directory checks TOP_SIGNOFF=$(ECO_SIGNOFF) CHECKS_BUILD=build/checks-eco

eco-handoff:
	$(MAKE) --no-print-directory handoff-top HANDOFF_TOP_ODB=$(ECO_PATCH_RESULTS)/6_final.odb \
	  HANDOFF_TOP_GDS=$(ECO_PATCH_RESULTS)/6_final.gds HANDOFF_TOP_DIR=$(HANDOFF)/dibbler_shf-eco \
	  HANDOFF_TOP_SDC=$(abspath $(ECO_SDC))

# Release 1.1 from the sources
# Release 1.0's layout is built as make signoff builds it, without its top's
# sign-off, and the ECO, its sign-off and the own checks follow. The steps
# side by side are those of make signoff. Each step runs even when one before
# it fails, and the target fails at the end.
.PHONY: signoff-eco-release release-1.1

signoff-eco-release:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory signoff-step-tile-abstract
	@$(MAKE) --no-print-directory -j2 signoff-step-tile-final signoff-step-top-place
	@$(MAKE) --no-print-directory -j5 signoff-step-signoff-tile signoff-step-top-final signoff-step-eco-synth \
	  signoff-step-eco-tile-views $(call signoff_handoff,tile)
	@$(MAKE) --no-print-directory signoff-step-eco-patch
	@$(MAKE) --no-print-directory -j4 signoff-step-signoff-eco signoff-step-eco-check-layout signoff-step-eco-scan-flush \
	  $(if $(filter 1,$(SIGNOFF_HANDOFF)),signoff-step-eco-handoff)
	@$(MAKE) --no-print-directory signoff-step-eco-checks
	@if [ -s $(SIGNOFF_LOGS)/failed ]; then echo "signoff: FAIL in $$(tr '\n' ' ' < $(SIGNOFF_LOGS)/failed)"; exit 1; fi
	@echo "signoff: PASS"

# The release run: the above from an empty build folder, with sign-off's
# release bars on the tile and the patched top, and the hand-off views
# written and read back
release-1.1:
	@if [ -e $(FLOW_STAMPS) ]; then echo "release-1.1: $(FLOW_STAMPS) exists; a release run starts from an empty build folder"; exit 1; fi
	@$(MAKE) --no-print-directory signoff-eco-release SIGNOFF_ARGS=--release SIGNOFF_HANDOFF=1

# The patched scan flush must fail on release 1.0's top, whose SRAM enables
# follow the chain data in shift
.PHONY: test-eco-scan-flush
test-eco-scan-flush: eco-source
	@echo "test-eco-scan-flush: the patched scan flush on release 1.0's final top"
	@mkdir -p $(SCAN_BUILD)
	@$(ECO_SCAN_FLUSH) --top dibbler_shf --macros 16 --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_TILE_NETLIST) \
	  --out $(SCAN_BUILD)/eco-bad > $(SCAN_BUILD)/eco-bad.log 2>&1; status=$$?; \
	grep -E '^.*sram: FAIL' $(SCAN_BUILD)/eco-bad.log; \
	if [ $$status -eq 0 ] || ! grep -q 'sram: FAIL, 16 of 16 macros' $(SCAN_BUILD)/eco-bad.log; then \
	  echo "test-eco-scan-flush: FAIL, the check did not fail on all 16 macros, see $(SCAN_BUILD)/eco-bad.log"; exit 1; fi; \
	echo "test-eco-scan-flush: failed on release 1.0's top as expected"

# The tile's views must stay those of release 1.0. The manifest holds their
# hashes from two rebuilds of release 1.0's files (runs 033 and 035); the tile's
# stage inputs are unchanged since release 1.0.
.PHONY: eco-tile-views test-view-manifest
eco-tile-views:
	$(PYTHON) scripts/view_manifest.py check $(TILE_VIEWS) eco/tile_views.sha256

test-view-manifest:
	PYTHON=$(PYTHON) sh tests/view_manifest_bad.sh
