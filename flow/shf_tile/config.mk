# Crossbar tile flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_FLOW := $(PROJECT_ROOT)/flow/shf_tile
export FLOW_SCRIPTS_DIR = $(PROJECT_ROOT)/flow/scripts

# Design
export PLATFORM = asap7
export DESIGN_NAME = shf_tile
export DESIGN_NICKNAME = shf_tile
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/shf_pkg.sv \
                       $(PROJECT_ROOT)/rtl/shf_clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/shf_tile.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/shf_tile.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# Synthesis
# Map at the slow corner with LVT first, so that flops and clock buffers are LVT.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Timing corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Floorplan
# The core is 408 rows tall, so that the placed tile (about 3,060 um2 of cells
# with taps, scan flops and the buffers of placement) fills 52% of it.
export DIE_AREA = 0 0 54.432 111.24
export CORE_AREA = 0.54 0.54 53.892 110.7
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export SCAN_CHAINS = 2

# Power grid
export PDN_TCL = $(TILE_FLOW)/pdn.tcl

# Placement
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/global_place.tcl
export PLACE_DENSITY = 0.60
export FLOW_MAX_FANOUT = 32

# Repair slew and load with a margin
# Routed wires left 301 pins over the 0.32 ns slew limit (worst 0.40 ns)
# after repair on estimated wires, mostly on the weak scan flops' outputs.
# At a margin of 20 one BUFx5_SL net of 20 loads still read 0.3228 ns at FF
# once routed (run 020), 26% over its estimate: the margin is 30.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Parasitic estimates, with clock wires on M5
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS_DIR)/wire_rc.tcl

# Clock tree and repair after it
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS_DIR)/post_cts.tcl
export SKIP_REPORT_METRICS = 1

