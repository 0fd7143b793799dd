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

# Outline at 54% starting utilization: standard-cell area of the netlist
# entering placement (scan flops in) over the core less the SRAM footprints.
# The width holds five 16.72 um SRAMs and three channels of 10.08 um inside
# a 1.08 um margin. With A cells and 7110.2 um2 of SRAMs the core height is
# (7110.2 + A / 0.54) / 113.84, rounded up to a 0.27 um row.
#
#   A at scan size     core              die
#   4178.8 um2         113.84 x 130.68   116.00 x 132.84
export DIE_AREA  = 0 0 116.00 132.84
export CORE_AREA = 1.08 1.08 114.92 131.76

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
