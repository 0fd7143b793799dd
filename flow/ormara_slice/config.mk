# ============================================================================
# config.mk
# Slice layout settings
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME     = ormara_slice
export DESIGN_NICKNAME = ormara_slice
export SDC_FILE       ?= $(PROJECT_ROOT)/constraints/ormara_slice.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline at 54% starting utilization: standard-cell area A of the netlist
# entering placement (scan flops in) over the core less the SRAM footprints
# (M = 7110.2 um2). The top's 2:1 die of two rows of four slices gives
#
#   4 w + 3 c + west + east = 2 (2 h + 2 m + spine)
#
# and with c = 10, m = 8, west = 20, east = 40 and a 45 um spine that holds
# for w = h + 8. The core keeps the same offset inside a 1.08 um margin, so
# its height solves h_c (h_c + 8) = M + A / 0.54, rounded up to a 0.27 um row.
#
#   A at scan size     core              die
#   4178.9 um2         125.99 x 117.99   128.15 x 120.15
export DIE_AREA  = 0 0 128.15 120.15
export CORE_AREA = 1.08 1.08 127.07 119.07

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/ormara_slice/macros.tcl
export IO_CONSTRAINTS      = $(FLOW_SCRIPTS)/ormara_slice/pins.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/ormara_slice/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.62
export SCAN_CHAINS   = core_clk:0 core_clk:1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The plan gives the slice's own tree at most 250 ps of insertion and 60 ps
# of skew. The builder's skew limit (CTS_LIMITS, from the layout make
# include) counts a reserve for routing, so it is set below the plan's
# figure. A tree of LVT buffers came to 266 ps at global
# route, and one of SLVT buffers, about 500 cells, to 242 ps.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets $(CTS_LIMITS) \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_repair.tcl

# Enables further than 27 um from their drivers are fed through BUFx6f
# repeaters at most 27 um apart. At 30 um one segment of a chain went over
# its noise margin, and at 25 um the repeaters took the global route to 95
# GCell edges over capacity.
export ENABLE_REPEATER_DISTANCE = 27

# Hold is bought where the wires are known. The tree's estimate repairs
# only real misses, global route only those beyond the estimate's error
# (27 ps in run 015), and the routed, extracted design the full margin.
export CTS_HOLD_MARGIN   = 0
export HOLD_SLACK_MARGIN = -30

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The global route overestimates the clock wires, so hold is repaired again
# on the extracted wires after routing, and the new buffers are routed in
# the same stage. The stage erases HOLD_SLACK_MARGIN, so its margin has a
# name of its own.
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_repair.tcl
export ROUTE_HOLD_MARGIN     = 10

# The routed slice is repaired again with its couplings charged twice on
# late paths and not at all on early ones, which bounds crosstalk without
# switching windows (plan section 6.7)
export ROUTE_XTALK_REPAIR       = 1
export ROUTE_XTALK_SETUP_MARGIN = 0
export ROUTE_XTALK_HOLD_MARGIN  = 0

# Port paths take their hold cells under the bound as well, with the budgets
# held at the reference register's nominal arrival as the crosstalk check
# holds them
export ROUTE_XTALK_FIXED_REFERENCE = 1

# The routed patch of hold cells moves the bound's hold by some 30 ps, so it
# is extracted and repaired under the bound once more. At a margin of 0 the
# repair also pads every end that meets hold narrowly, which took 642 cells
# for 15 failing ends; just under 0 it takes only the misses.
export ROUTE_XTALK_HOLD_RECHECK  = 1
export ROUTE_XTALK_RECHECK_MARGIN = -1
