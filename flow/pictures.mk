# Layout pictures from the final GDS files

FLOW_HOME ?= /opt/orfs/flow
PICTURE_TILE_GDS ?= build/flow/tile/results/asap7/shf_tile/eco/6_final.gds
PICTURE_TOP_GDS ?= build/flow/top/results/asap7/dibbler_shf/eco/6_final.gds
PICTURE_DIR ?= runs
# The SRAM model has no layout: its LEF gives the outlines.
PICTURE_SRAM_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
# The keep-out box (um) as the floorplan sets it
PICTURE_KEEP_OUT ?= $(shell sed -n 's/^KEEP_OUT = (\(.*\))/\1/p' flow/dibbler_shf/floorplan.py | tr -d ' ')
PICTURE = klayout -zz -r scripts/layout_picture.py -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
# The tile's GDS fills the tile cells if the top's GDS holds them empty. The
# top sets its own straps apart, M7 to M9; the tile's are M5 and M6.
PICTURE_TOP = $(PICTURE) -rd gds=$(PICTURE_TOP_GDS) -rd merge=$(PICTURE_TILE_GDS) \
	-rd lefs=$(PICTURE_SRAM_LEF) -rd straps=M7,M8,M9

.PHONY: pictures pictures-tile pictures-top

pictures: pictures-tile pictures-top

pictures-tile:
	@test -s $(PICTURE_TILE_GDS) || { echo "pictures: no $(PICTURE_TILE_GDS) (make tile-final)"; exit 1; }
	@mkdir -p $(PICTURE_DIR)
	$(PICTURE) -rd gds=$(PICTURE_TILE_GDS) -rd out=$(PICTURE_DIR)/tile_route.png -rd width=1000 \
	  -rd straps=M5,M6 -rd "title=shf_tile routed, eco/6_final.gds"

pictures-top:
	@test -s $(PICTURE_TOP_GDS) || { echo "pictures: no $(PICTURE_TOP_GDS) (make top-final)"; exit 1; }
	@test -n "$(PICTURE_KEEP_OUT)" || { echo "pictures: no KEEP_OUT in flow/dibbler_shf/floorplan.py"; exit 1; }
	@mkdir -p $(PICTURE_DIR)
	$(PICTURE_TOP) -rd out=$(PICTURE_DIR)/top_route.png -rd width=1000 \
	  -rd "keepout=$(PICTURE_KEEP_OUT),monitor keep-out" -rd "title=dibbler_shf routed, eco/6_final.gds"
	$(PICTURE_TOP) -rd out=$(PICTURE_DIR)/top_small.png -rd width=480 -rd legend=0 \
	  -rd "keepout=$(PICTURE_KEEP_OUT),keep-out"

# Static drop map of the top from its last sign-off run, VDD left and VSS right
DROP_IR_DIR ?= build/signoff/dibbler_shf/ir
.PHONY: drop-map
drop-map:
	@test -s $(DROP_IR_DIR)/VDD.voltage.csv || { echo "drop-map: no $(DROP_IR_DIR)/VDD.voltage.csv (make signoff-top)"; exit 1; }
	python3 scripts/drop_map.py $(DROP_IR_DIR)/VDD.voltage.csv $(DROP_IR_DIR)/VSS.voltage.csv \
	  --out $(PICTURE_DIR)/top_drop.png --width 512 --height 320 --scale 1

# Timing by level, mode and corner, and the top's power by group, from the last sign-off runs
.PHONY: tables
tables:
	$(PYTHON) scripts/timing_table.py tile=build/signoff/shf_tile top=build/signoff/dibbler_shf
	$(PYTHON) scripts/power_groups.py
