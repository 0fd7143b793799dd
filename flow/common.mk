# ============================================================================
# common.mk
# ASAP7 settings shared by slice and top
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow

export PLATFORM = asap7

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# The first flavour gives flops, clock buffers, taps and fill
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

SRAM_VIEW_DIR ?= $(PROJECT_ROOT)/build/sram_views
SRAM_NAMES     = fakeram_256x128 fakeram7_64x28

export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_VIEW_DIR)/$(name).lib)
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export TAPCELL_TCL        = $(FLOW_SCRIPTS)/tapcell.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_PDN_TCL       = $(FLOW_SCRIPTS)/pdn_check.tcl
export MACRO_ROWS_HALO_X  = 1.0
export MACRO_ROWS_HALO_Y  = 1.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
