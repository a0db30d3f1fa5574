# ime layout settings

export DESIGN_NAME = ime
export DESIGN_NICKNAME = ime
export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DESIGN_DIR := $(PROJECT_ROOT)/flow/ime
export SDC_FILE = $(PROJECT_ROOT)/constraints/ime.sdc
export LEVEL_SDC = $(SDC_FILE)

# RVT first for flops and the tree, SLVT only for repair
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export TILE_VIEWS = $(PROJECT_ROOT)/build/ime_tile/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(TILE_VIEWS)/ime_tile.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(TILE_VIEWS)/ime_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(TILE_VIEWS)/ime_tile_fast.lib
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(TILE_VIEWS)/ime_tile_slow.lib
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/ime_tile/flow/results/asap7/ime_tile/base/6_final.gds

# Bar the flops without a scan twin; the platform's list would bar the scan flops
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* \
  BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL
# SLVT buffers and inverters are barred too: in run top-12 repair added 16,856
# SLVT buffers on long wires, which took the routed top to 28.9% SLVT cells
# against the specification's 25%

# Floorplan
# Two rows of four tiles with 10.8 um channels and margins, in a die of 475.2 x 297.0 um
export DIE_AREA = 0 0 475.2 297.0
export CORE_AREA = 0.54 0.54 474.66 296.46
export TILE_CHANNEL = 10.8
export TILE_MARGIN_WEST = 10.8
export TILE_MARGIN_SOUTH = 10.8
export TILE_MARGIN_NORTH = 5.4
export BANK_CHANNEL = 19.98
export FOOTPRINT_TCL = $(DESIGN_DIR)/floorplan.tcl
export LANE_ORDER = $(PROJECT_ROOT)/flow/lane_order.txt
export PORT_ORDER = $(PROJECT_ROOT)/flow/port_order.txt
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/post_floorplan.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16

# Power grid
# The block has no supply pins: sign-off feeds the grid at the bumps, from the
# points that the grid step writes, so the flow's own drop analysis is off.
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export BUMP_PITCH = 50.0
export BUMP_PAD = 16.0
export PDN_M5_WIDTH = 0.12
export PDN_M5_PITCH = 5.4
export PDN_M6_PITCH = 10.8
export PDN_MESH_PITCH = 5.0
export PDN_MESH_WIDTH = 1.5
export PDN_M7_PITCH = 10.8
export PDN_M7_WIDTH = 0.544
export PDN_TILE_M7_PITCH = 10.8
export PDN_BANK_HALO = 2.16
export PDN_FEED_STEP = 2.0
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(DESIGN_DIR)/fastroute.tcl

# Placement
export PLACE_DENSITY = 0.55
export SCAN_CHAINS = 40
export SCAN_FIRST_CHAIN = 160
export SCAN_CHAIN_LENGTH = 300
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/place_repair.tcl

# Clock tree and timing repair
export MIN_CLK_ROUTING_LAYER = M5
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/tools/hooks/hold_repair.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/hooks/route_repair.tcl
export HOLD_SLACK_MARGIN = 6
export SETUP_SLACK_MARGIN = 0
