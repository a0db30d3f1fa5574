# ime_tile layout settings

export DESIGN_NAME = ime_tile
export DESIGN_NICKNAME = ime_tile
export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export DESIGN_DIR := $(PROJECT_ROOT)/flow/ime_tile
export SDC_FILE = $(PROJECT_ROOT)/constraints/ime_tile.sdc
export LEVEL_SDC = $(SDC_FILE)

# RVT first for flops and the tree, SLVT only for repair
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Bar the flops without a scan twin; the platform's list would bar the scan flops
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*

# Floorplan
# Core of 1,910 sites by 191 rows (103.14 x 51.57 um), inset by four rows on
# every side in a die of 105.30 x 53.73 um
export DIE_AREA = 0 0 105.30 53.73
export CORE_AREA = 1.08 1.08 104.22 52.65
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export LANE_ORDER = $(PROJECT_ROOT)/flow/lane_order.txt
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/post_floorplan.tcl

# Power grid
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
# M6 straps at 2.7 um: at 5.4 um the tile's clock root buffer dropped 0.385%
# of 0.63 V at 1.25 times full load against the tile's 0.375%, and at 2.7 um
# the tile drops 0.288% (runs/ir.rst)
export PDN_STRAP_PITCH = 2.7
# M5 straps at 2.7 um, which shortens the way that the rails carry each
# cell's current: at 5.4 um the tile dropped 0.38% of the supply at full
# load against its 0.3%
export PDN_M5_PITCH = 2.7
export PDN_M5_OFFSET = 0.3
export PDN_M5_WIDTH = 0.12
export PDN_M5_SPACING = 0.072

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.72
export SCAN_CHAINS = 20
export SCAN_CHAIN_LENGTH = 300
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/place_repair.tcl

# Clock tree and timing repair
export MIN_CLK_ROUTING_LAYER = M5
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_repair.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/tools/hooks/hold_repair.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/tools/hooks/route_repair.tcl
export HOLD_SLACK_MARGIN = 6
export SETUP_SLACK_MARGIN = 0
