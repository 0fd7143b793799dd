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

# Views of the placed slice until the routed slice has its own
export ADDITIONAL_LEFS += $(SLICE_VIEW_DIR)/ormara_slice.lef
export SLOW_LIB_FILES  += $(SLICE_VIEW_DIR)/ormara_slice_slow.lib
export FAST_LIB_FILES  += $(SLICE_VIEW_DIR)/ormara_slice_fast.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# A 2:1 die over two rows of four slices of w x h with channels c, side
# strips west and east, and north and south margins m:
#
#   width  = west + east + 4 w + 3 c
#   height = width / 2 = 2 h + 2 m + spine
#
# With c = 10, m = 8, west = 20 and east = 40 the spine is 2 (w - h) + 29,
# so the slice outline of w = h + 8 (128.15 x 120.15 um) gives a die of
# 602.6 x 301.3 um and a 45.0 um spine.
export DIE_AREA  = 0 0 602.6 301.3
export CORE_AREA = 1.08 1.08 601.52 300.22

export TOP_WEST_STRIP   = 20.0
export TOP_CHANNEL      = 10.0
export TOP_MARGIN_SOUTH = 8.0

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/ormara_mc/macros.tcl
export IO_CONSTRAINTS      = $(FLOW_SCRIPTS)/ormara_mc/pins.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/ormara_mc/pdn.tcl

# The 164 request and response pins share the 10 um centre channel
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M3 M5 M7

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The top's own cells fill 7% of what the slices leave, and at a density of
# 0.5 the steering and landing buffers packed the spine centre, where all
# the trial route's overflow lay. At 0.3 they spread along the spine.
export PLACE_DENSITY = 0.30
export SCAN_CHAINS   = core_clk:16 core_clk:17 ring_clk:18
export SCAN_ORIGIN_X = 20.0
