# ============================================================================
# config.mk
# Top-level layout settings
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME     = ormara_mc
export DESIGN_NICKNAME = ormara_mc
export SDC_FILE       ?= $(PROJECT_ROOT)/constraints/ormara_mc.sdc

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------

SLICE_VIEW_DIR ?= $(PROJECT_ROOT)/build/ormara_slice/flow/abstract

# Until the routed slice has views of its own corners, the early slow view
# serves both corners
export ADDITIONAL_LEFS += $(SLICE_VIEW_DIR)/ormara_slice.lef
export ADDITIONAL_LIBS += $(SLICE_VIEW_DIR)/ormara_slice_slow.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# A 2:1 die over two rows of four slices of w x h with channels c, side
# strips west and east, and north and south margins m:
#
#   width  = west + east + 4 w + 3 c
#   height = width / 2 = 2 h + 2 m + spine
#
# With w = 116.00, h = 132.84, c = 10 and m = 8, a spine of 45 um needs
# west + east = 2 (2 h + 2 m + 45) - 4 w - 3 c = 159.4 um. The strips keep
# the 1:2 share of the plan, 53.2 and 106.4 um, which gives a die of
# 653.6 x 326.8 um and a spine of 45.12 um.
export DIE_AREA  = 0 0 653.6 326.8
export CORE_AREA = 1.08 1.08 652.52 325.72

export TOP_WEST_STRIP   = 53.2
export TOP_CHANNEL      = 10.0
export TOP_MARGIN_SOUTH = 8.0

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/ormara_mc/macros.tcl
export IO_CONSTRAINTS      = $(FLOW_SCRIPTS)/ormara_mc/pins.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/ormara_mc/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.50
export SCAN_CHAINS   = core_clk:16 core_clk:17 ring_clk:18
export SCAN_ORIGIN_X = 20.0
