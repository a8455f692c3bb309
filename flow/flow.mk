# Physical flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := build/flow
FLOW_STAMPS := $(FLOW_BUILD)/stamps
# Threads by level, pinned so that runs repeat exactly
TILE_CORES := 8
TOP_CORES := 12
FLOW_SIGNOFF_JOBS := 8
# --release applies sign-off's release bars
SIGNOFF_ARGS ?=

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line.
# DFFHQx4 has no scan twin, and the flow swaps DFFHQN for SDFH after floorplan.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Run ORFS: level name, work folder, targets
# Its own targets run one at a time, also when make signoff runs steps side by side.
orfs = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(2) NUM_CORES=$(if $(filter top,$(2)),$(TOP_CORES),$(TILE_CORES)) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" $(3)

# Run a stage only when the content of its inputs has changed
# Stages call ORFS's do- targets, which skip its own checks of file dates: a
# new tile view would otherwise send the top back to synthesis.
# Arguments: stamp name, input files, commands and, optionally, settings that
# the stage depends on and files that the stage writes. The stamp holds a hash
# of the inputs, the previous stage's stamp among them. A stage whose files are
# missing runs again, since an earlier stage that ran again (an ECO starts by
# emptying its variant's results) may have removed them while its own result,
# and so this stage's inputs, came out unchanged.
define stage
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$( { cat $(2); $(if $(4),echo "$(4)";) } | sha256sum | cut -c1-16); \
	if [ "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" = "$$hash" ] $(if $(5),&& ls $(5) > /dev/null 2>&1); then \
	  echo "$(1): inputs unchanged"; \
	else \
	  echo "$(1): running"; \
	  rm -f $(FLOW_STAMPS)/$(1); \
	  $(3) && echo $$hash > $(FLOW_STAMPS)/$(1); \
	fi
endef

# Tile inputs by stage
TILE_RTL := rtl/shf_pkg.sv rtl/shf_clock_gate.sv rtl/shf_tile.sv
TILE_SDC := constraints/shf_tile.sdc
TILE_CONFIG := flow/shf_tile/config.mk
TILE_FLOORPLAN := flow/shf_tile/floorplan.tcl flow/shf_tile/pdn.tcl flow/scripts/pins.tcl \
	flow/scripts/scan_chains.tcl flow/scripts/lvt_swap.tcl flow/scripts/wire_rc.tcl
TILE_PLACE := flow/shf_tile/global_place.tcl flow/scripts/check_design.tcl
TILE_CTS := flow/scripts/post_cts.tcl
TILE_RESULTS := $(FLOW_BUILD)/tile/results/asap7/shf_tile/base

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-abstract tile-early
.PHONY: tile-route tile-eco tile-final tile-final-views signoff-tile
.PHONY: top-synth top-early top-floorplan top-place check-floorplan check-floorplan-top test-check-floorplan
.PHONY: test-check-floorplan-tile
.PHONY: top-cts top-grt top-route top-eco top-final signoff-top check-layout

tile-synth:
	$(call stage,tile-synth,$(TILE_RTL) $(TILE_SDC) $(TILE_CONFIG),\
	  $(call orfs,shf_tile,tile,clean_synth) && $(call orfs,shf_tile,tile,synth))

tile-floorplan: tile-synth
	$(call stage,tile-floorplan,$(FLOW_STAMPS)/tile-synth $(TILE_FLOORPLAN),\
	  $(call orfs,shf_tile,tile,do-floorplan))

tile-place: tile-floorplan
	$(call stage,tile-place,$(FLOW_STAMPS)/tile-floorplan $(TILE_PLACE),\
	  $(call orfs,shf_tile,tile,do-place))

tile-cts: tile-place
	$(call stage,tile-cts,$(FLOW_STAMPS)/tile-place $(TILE_CTS),\
	  $(call orfs,shf_tile,tile,do-cts))

# Tile views, one session a corner
# The views of the tile's clock tree (build/views-early) serve only the top's
# synthesis, which reads the tile as a black box. The routed tile's views
# (build/views) serve the top from its floorplan on.
TILE_VIEW_STAGE ?= 4_cts
TILE_VIEWS := build/views
TILE_EARLY_VIEWS := build/views-early
TILE_VIEW_VARIANT ?= base
tile_view = $(call orfs,shf_tile,tile,run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_views.tcl \
	VIEW_STAGE=$(TILE_VIEW_STAGE) CORNERS=$(1) RUN_LOG_NAME_STEM=views_$(1) FLOW_VARIANT=$(TILE_VIEW_VARIANT))

tile-abstract: tile-cts
	$(call stage,tile-abstract,$(FLOW_STAMPS)/tile-cts flow/scripts/tile_views.tcl,\
	  $(call tile_view,slow) && $(call tile_view,fast) && $(call tile_view,typical) && \
	  mkdir -p $(TILE_EARLY_VIEWS) && \
	  cp $(TILE_RESULTS)/shf_tile.lef $(TILE_RESULTS)/shf_tile_slow.lib \
	    $(TILE_RESULTS)/shf_tile_fast.lib $(TILE_RESULTS)/shf_tile_typical.lib $(TILE_EARLY_VIEWS)/)

# Tile routing, final database and GDS
tile-route: tile-cts
	$(call stage,tile-route,$(FLOW_STAMPS)/tile-cts,\
	  $(call orfs,shf_tile,tile,do-route))

# Repair after routing, as its own flow variant
# The ECO starts from the routed database of the base variant each time, and
# the final database, GDS and views come from the variant. With cells, it first
# adds or resizes cells for slew and hold on the wires extracted after routing
# (eco_hold.tcl) and routes their nets again. It then swaps threshold voltages
# on wires extracted again.
# Arguments: level, work folder, routed results, variant results, SDC, cells
# (1 or 0), setup margin of the threshold swaps (ps)
# A cell ECO whose detailed routing stops on a pin runs again once or twice,
# with that pin's nets routed again as well (eco_reroute_nets.txt). A second
# cell pass repairs hold alone under sign-off's shift mode, whose ring chain
# ports the flow's merged mode times on the wrong clock.
# Arguments of eco_cells: level, work folder, SDC, variant results, settings
ECO_INPUTS := flow/scripts/eco.tcl flow/scripts/eco_extract.tcl
ECO_CELL_INPUTS := flow/scripts/eco_hold.tcl
eco_hold = $(call orfs,$(1),$(2),run FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl \
	  ECO_SDC=$(CURDIR)/$(3) $(5))
eco_pass = $(call orfs,$(1),$(2),run FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=$(6)_extract) && \
	{ $(eco_hold) || { test -s $(4)/eco_reroute_nets.txt && $(eco_hold); } || \
	  { test -s $(4)/eco_reroute_nets.txt && $(eco_hold); }; }
eco_cells = $(call eco_pass,$(1),$(2),$(3),$(4),RUN_LOG_NAME_STEM=eco_hold $(5),eco_hold) && \
	$(call eco_pass,$(1),$(2),$(3),$(4),RUN_LOG_NAME_STEM=eco_shift_hold SIGNOFF_MODE=shift ECO_HOLD_ONLY=1 $(5),eco_shift_hold) &&
eco_run = mkdir -p $(4) && rm -f $(4)/* && \
	cp $(3)/5_route.odb $(3)/5_route.sdc $(4)/ && \
	$(if $(filter 1,$(6)),$(call eco_cells,$(1),$(2),$(5),$(4),$(8))) \
	$(call orfs,$(1),$(2),run FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl \
	  RUN_LOG_NAME_STEM=eco_extract) && \
	$(call orfs,$(1),$(2),run FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl \
	  ECO_SDC=$(CURDIR)/$(5) ECO_SETUP_MARGIN=$(7) RUN_LOG_NAME_STEM=eco)

# The tile takes threshold swaps only, unless ECO_CELLS=1 is given. Two cell
# ECOs on the routed tile (with and without delay cells) each left about 60
# pins over the slew limit once the rerouted wires were extracted, against 6
# without them (run 020).
ECO_CELLS ?= 0

# The top repairs hold to 20 ps on the global route, and its cell ECO then
# mends what routing took back: hold to 15 ps, which covers the few ps between
# this extraction and sign-off's and the 7 ps between the tiles' views and
# flat timing, clock pins over 55 ps at the slow corner (60 ps at typical),
# and port registers more than 45 ps from their mean (50 ps). Kept to these
# few cells, its incremental routing stays short, where a repair to 30 ps
# (2,408 buffers) stopped on a pin without access (DRT-1231, run 024). At
# 10 ps, sign-off read +8.1 ps into tile 7's select inputs at FF and flat
# timing +1.3 ps (run 029). Leaves of port registers are delayed from 35 ps
# early, since the delays move the leaves left beside them by up to 10 ps.
TOP_ECO_CELLS ?= 1
TOP_ECO_HOLD := ECO_HOLD_MARGIN=15 ECO_CLOCK_SLEW_PS=55 ECO_PORT_SKEW_PS=45 ECO_EARLY_LEAF_PS=35

# The top swaps every cell on a path within 50 ps of setup to SLVT. Its view of
# the tiles read +6.7 ps on a path into tile 7 that flat timing put at -50.1 ps
# (run 023), so the top's margin covers the difference.
TILE_ECO_SETUP_MARGIN ?= 0
TOP_ECO_SETUP_MARGIN ?= 50
TILE_ECO_RESULTS := $(FLOW_BUILD)/tile/results/asap7/shf_tile/eco
tile-eco: tile-route
	$(call stage,tile-eco,$(FLOW_STAMPS)/tile-route $(ECO_INPUTS) $(if $(filter 1,$(ECO_CELLS)),$(ECO_CELL_INPUTS)),\
	  $(call eco_run,shf_tile,tile,$(TILE_RESULTS),$(TILE_ECO_RESULTS),$(TILE_SDC),$(ECO_CELLS),$(TILE_ECO_SETUP_MARGIN)))

# The final views replace the early ones in build/views.
tile-final: tile-eco
	$(call stage,tile-final,$(FLOW_STAMPS)/tile-eco flow/scripts/tile_views.tcl,\
	  $(call orfs,shf_tile,tile,FLOW_VARIANT=eco do-finish) && \
	  $(call orfs,shf_tile,tile,FLOW_VARIANT=eco do-gds) && \
	  $(MAKE) tile-final-views,,\
	  $(TILE_ECO_RESULTS)/6_final.odb $(TILE_ECO_RESULTS)/6_final.gds $(TILE_ECO_RESULTS)/shf_tile_slow.lib)

tile-final-views: TILE_VIEW_STAGE = 6_final
tile-final-views: TILE_VIEW_VARIANT = eco
tile-final-views:
	$(call tile_view,slow) && $(call tile_view,fast) && $(call tile_view,typical)
	mkdir -p $(TILE_VIEWS)
	cp $(TILE_ECO_RESULTS)/shf_tile.lef $(TILE_ECO_RESULTS)/shf_tile_slow.lib \
	  $(TILE_ECO_RESULTS)/shf_tile_fast.lib $(TILE_ECO_RESULTS)/shf_tile_typical.lib \
	  $(TILE_ECO_RESULTS)/shf_tile_slow_latency.txt $(TILE_ECO_RESULTS)/6_final.v $(TILE_VIEWS)/
	cp $(TILE_ECO_RESULTS)/6_final.gds $(TILE_VIEWS)/shf_tile.gds

signoff-tile: tile-final
	signoff run signoff/shf_tile.toml --out build/signoff/shf_tile -j $(FLOW_SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Constraints and taps of the placed tile
tile-early: tile-place
	signoff run signoff/shf_tile.toml --early $(TILE_RESULTS)/3_place.odb \
	  --out build/signoff-early-tile

# Top inputs by stage
TOP_SDC := constraints/dibbler_shf.sdc
TOP_CONFIG := flow/dibbler_shf/config.mk
TOP_FLOORPLAN := flow/dibbler_shf/floorplan.tcl flow/dibbler_shf/floorplan.py \
	flow/dibbler_shf/macro_place.tcl flow/dibbler_shf/pdn.tcl flow/scripts/pins.tcl \
	flow/scripts/scan_chains.tcl flow/scripts/lvt_swap.tcl
TOP_PLACE := flow/dibbler_shf/global_place.tcl flow/scripts/check_design.tcl flow/scripts/scan_chains.tcl
TOP_CTS := flow/dibbler_shf/pre_cts.tcl flow/dibbler_shf/post_cts.tcl flow/dibbler_shf/sram_clock.tcl \
	flow/dibbler_shf/gate_clock.tcl flow/dibbler_shf/hold_mend.tcl flow/scripts/post_cts.tcl
TOP_FINAL := flow/dibbler_shf/final.tcl
TOP_RESULTS := $(FLOW_BUILD)/top/results/asap7/dibbler_shf/base

# The tile's prerequisites of the top's stages. Left empty on make's command
# line, the top runs on the views in place while the tile is rebuilt; each
# stage still reruns when the content of the views that it reads changes.
TOP_SYNTH_TILE ?= tile-abstract
TOP_TILE ?= tile-final

# Synthesis reads the tile's pins only, so it follows the early LEF.
top-synth: $(TOP_SYNTH_TILE)
	$(call stage,top-synth,$(TILE_EARLY_VIEWS)/shf_tile.lef $(wildcard rtl/*.sv) $(TOP_SDC) $(TOP_CONFIG) flow/scripts/wire_rc.tcl,\
	  $(call orfs,dibbler_shf,top,clean_synth TILE_VIEWS=$(CURDIR)/$(TILE_EARLY_VIEWS)) && \
	  $(call orfs,dibbler_shf,top,synth TILE_VIEWS=$(CURDIR)/$(TILE_EARLY_VIEWS)))

# Floorplan and placement read the tile's early views, so that the top is
# placed while the tile routes. The early abstract already has the routed
# tile's outline, pins and obstructions (every layer up to M6 is occupied from
# the clock tree on); the clock tree step checks that the two are equal.
top-floorplan: top-synth
	$(call stage,top-floorplan,$(FLOW_STAMPS)/top-synth $(TOP_FLOORPLAN),\
	  $(call orfs,dibbler_shf,top,do-floorplan TILE_VIEWS=$(CURDIR)/$(TILE_EARLY_VIEWS)))

top-place: top-floorplan
	$(call stage,top-place,$(FLOW_STAMPS)/top-floorplan $(TOP_PLACE),\
	  $(call orfs,dibbler_shf,top,do-place TILE_VIEWS=$(CURDIR)/$(TILE_EARLY_VIEWS)))

# The top's tree is balanced to the routed tile's views.
top-cts: top-place $(TOP_TILE)
	$(call stage,top-cts,$(FLOW_STAMPS)/top-place $(TILE_VIEWS)/shf_tile.lef $(TILE_VIEWS)/shf_tile_slow.lib $(TILE_VIEWS)/shf_tile_fast.lib $(TILE_VIEWS)/shf_tile_slow_latency.txt $(TOP_CTS),\
	  cmp $(TILE_EARLY_VIEWS)/shf_tile.lef $(TILE_VIEWS)/shf_tile.lef && \
	  $(call orfs,dibbler_shf,top,do-cts))

# The global routing stage first balances the tree again on a global route of
# its own, which rewrites 4_cts.odb from the tree builder's 4_1_cts.odb, and
# sets the clock's layers before its global routing and repair. Detailed
# routing is a stage of its own, so that it starts again from the saved global
# route.
TOP_GRT := flow/dibbler_shf/pre_route.tcl flow/dibbler_shf/route_balance.tcl flow/dibbler_shf/route_taps.tcl \
	flow/dibbler_shf/gate_clock.tcl flow/dibbler_shf/sram_clock.tcl flow/dibbler_shf/post_grt.tcl \
	flow/dibbler_shf/hold_mend.tcl
top-grt: top-cts
	$(call stage,top-grt,$(FLOW_STAMPS)/top-cts $(TOP_GRT),\
	  $(call orfs,dibbler_shf,top,run RUN_SCRIPT=$(CURDIR)/flow/dibbler_shf/route_balance.tcl \
	    RUN_LOG_NAME_STEM=4_2_route_balance) && \
	  $(call orfs,dibbler_shf,top,do-grt PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/dibbler_shf/pre_route.tcl \
	    POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/dibbler_shf/post_grt.tcl),,\
	  $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/route.guide)

top-route: top-grt
	$(call stage,top-route,$(FLOW_STAMPS)/top-grt,\
	  $(call orfs,dibbler_shf,top,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc),,\
	  $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc)

TOP_ECO_RESULTS := $(FLOW_BUILD)/top/results/asap7/dibbler_shf/eco
top-eco: top-route
	$(call stage,top-eco,$(FLOW_STAMPS)/top-route $(ECO_INPUTS) \
	    $(if $(filter 1,$(TOP_ECO_CELLS)),$(ECO_CELL_INPUTS) flow/dibbler_shf/eco_clock.tcl),\
	  $(call eco_run,dibbler_shf,top,$(TOP_RESULTS),$(TOP_ECO_RESULTS),$(TOP_SDC),$(TOP_ECO_CELLS),$(TOP_ECO_SETUP_MARGIN),\
	    $(TOP_ECO_HOLD) ECO_CLOCK_TCL=$(CURDIR)/flow/dibbler_shf/eco_clock.tcl),\
	  ECO_CELLS=$(TOP_ECO_CELLS) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD))

top-final: top-eco
	$(call stage,top-final,$(FLOW_STAMPS)/top-eco $(TOP_FINAL),\
	  $(call orfs,dibbler_shf,top,FLOW_VARIANT=eco do-finish) && \
	  $(call orfs,dibbler_shf,top,FLOW_VARIANT=eco do-gds),,\
	  $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.gds)

# The top's check 'levels' reads the tile's run, so run the tile's first.
signoff-top: top-final
	signoff run signoff/dibbler_shf.toml --out build/signoff/dibbler_shf -j $(FLOW_SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Constraints of the synthesized top, whose placement CI leaves out
top-early: top-synth
	signoff run signoff/dibbler_shf.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	  --out build/signoff-early-top

# Floorplan and scan targets of the placed designs
check-floorplan: tile-place
	openroad -python -exit scripts/check_floorplan.py -- --level tile \
	  --config $(TILE_CONFIG) $(TILE_RESULTS)/3_place.odb

check-floorplan-top: top-place
	openroad -python -exit scripts/check_floorplan.py -- --level top \
	  --config $(TOP_CONFIG) $(TOP_RESULTS)/3_place.odb

# The same targets on the final layouts, with their wires
check-layout: tile-final top-final
	openroad -python -exit scripts/check_floorplan.py -- --level tile --stage final \
	  --config $(TILE_CONFIG) $(TILE_ECO_RESULTS)/6_final.odb
	openroad -python -exit scripts/check_floorplan.py -- --level top --stage final \
	  --config $(TOP_CONFIG) $(TOP_ECO_RESULTS)/6_final.odb

# The floorplan check must fail on a known bad floorplan
test-check-floorplan:
	sh tests/check_floorplan_bad.sh

# The tile's utilization band must fail on the placed tile squeezed to 58%
test-check-floorplan-tile: tile-place
	sh tests/check_floorplan_tile_bad.sh $(TILE_RESULTS)/3_place.odb
