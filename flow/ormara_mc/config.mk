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

# Soft blockage east of the host channel at the spine's middle, where the
# host wires turn and the response buses meet (plan section 5.2)
export TOP_CENTRE_KEEPOUT_WIDTH  = 40.0
export TOP_CENTRE_KEEPOUT_HEIGHT = 30.0

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/ormara_mc/macros.tcl
export IO_CONSTRAINTS      = $(FLOW_SCRIPTS)/ormara_mc/pins.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/ormara_mc/pdn.tcl

# Scan swap as in the slice, then the repair settings that later stages
# read from the database
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/ormara_mc/floorplan_settings.tcl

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

# Global placement weights nets by timing but adds no cells. Its own
# repair had put 6,600 repeaters (inverter pairs and buffers) on long nets
# ahead of any limit; design repair after placement buffers only the nets
# that break one.
export GPL_KEEP_OVERFLOW = 0

export SCAN_CHAINS   = core_clk:16 core_clk:17 ring_clk:18
export SCAN_ORIGIN_X = 20.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trunk from the southwest corner and the H-tree to the slice pins are
# built by script ahead of the tree builder, which then makes the tree of
# the top's own registers from a tap at the centre and the ring clock's
# tree. Buffers stand at most 75 um apart on the trunk. The builder's skew
# limit is the slice's. TRUNK_ROUTING_TCL, from the layout make include,
# keeps the trunk and H-tree on M6 and M7.
export PRE_CTS_TCL       = $(FLOW_SCRIPTS)/ormara_mc/clock_trunk.tcl
export TOP_CLOCK_BUFFER  = BUFx16f_ASAP7_75t_SL
export TOP_TRUNK_SPACING = 75
export TOP_CTS_ARGS      = -sink_clustering_enable -repair_clock_nets $(CTS_LIMITS) \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# After the tree, a chain of buffers centres the top's registers' window on
# the slices' (within 10 ps, at most 16 buffers), then timing is repaired
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/ormara_mc/clock_balance.tcl
export TOP_DELAY_BUFFER       = BUFx4_ASAP7_75t_SL
export TOP_BALANCE_TOLERANCE  = 10
export TOP_BALANCE_LIMIT      = 16
export CLOCK_RC_LAYER         = M5

# Hold is bought where the wires are known, as in the slice
export CTS_HOLD_MARGIN   = 0
export HOLD_SLACK_MARGIN = -30

# ----------------------------------------------------------------------------
# Detailed route and final
# ----------------------------------------------------------------------------

# Hold is repaired again on the extracted wires after routing, as in the
# slice, to 8 ps. The top's paths read the same flat as alone, so the
# slice's 10 ps, which covers the flat reading inside a slice, is not
# needed here, and the top's sizing for crosstalk left it 98 instances
# over its 24,000 at 10 ps.
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_repair.tcl
export ROUTE_HOLD_MARGIN     = 8

# The port budgets count from the mean clock arrival of all registers.
# Read flat, that mean takes in every slice register and lies about 50 ps
# later than the top's own reading, which sees each slice only through
# its views, so the top is repaired to 40 ps of setup. The request
# port's bit 96 registers have short and long paths through the same
# cells, and at 60 ps hold repair could leave them only 0.1 ps.
export ROUTE_SETUP_MARGIN    = 40

# The host port wires and the request broadcast are routed at double
# spacing. Setup is repaired again under the crosstalk bound by sizing
# drivers only, and hold under the bound on the top's own paths and
# ports, with the port budgets held at the reference's nominal arrival as
# the crosstalk check holds them, and once more after the new cells are
# routed, there only where hold is missed (plan section 6.7). The slices'
# pins are left to the flat reading.
export PRE_GLOBAL_ROUTE_TCL     = $(FLOW_SCRIPTS)/ormara_mc/route_channel.tcl
export ROUTE_XTALK_REPAIR           = 1
export ROUTE_XTALK_SETUP_MARGIN     = 0
export ROUTE_XTALK_SIZING_ONLY      = 1
export ROUTE_XTALK_HOLD_MARGIN      = 0
export ROUTE_XTALK_HOLD_SKIP_BLOCKS = 1
export ROUTE_XTALK_FIXED_REFERENCE  = 1
export ROUTE_XTALK_HOLD_RECHECK     = 1
export ROUTE_XTALK_RECHECK_MARGIN   = -1

# Long branches of the reset tree's outputs, and of the test pins' trees
# into the reset tree, clock gates and slices, get a repeater halfway
# (route_held_branches.tcl)
export HELD_BRANCH_LENGTH = 50
export HELD_BRANCH_BUFFER = BUFx4_ASAP7_75t_R

# The platform gives M8 and M9 no resistance, which stops the final
# report's drop analysis; they take the extraction rules' figures
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/ormara_mc/layer_rc.tcl

# The slices' layout joins the top's in the GDS
export ADDITIONAL_GDS = $(wildcard $(SLICE_VIEW_DIR)/ormara_slice.gds)
