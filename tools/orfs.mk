# ============================================================================
# orfs.mk
# Layout stages in OpenROAD-flow-scripts on laypnr
# ============================================================================

FLOW_HOME      ?= /opt/orfs/flow
LAYOUT_EXE     ?= /usr/local/bin/laypnr
PICTURE_EXE    ?= openroad
LAYOUT_THREADS ?= 8
PYTHON         ?= python3

SRAM_VIEW_DIR  := $(CURDIR)/build/sram_views
SRAM_VIEWS     := $(SRAM_VIEW_DIR)/fakeram_256x128.lib $(SRAM_VIEW_DIR)/fakeram7_64x28.lib

# The platform sets DONT_USE_CELLS itself, so only the command line overrides
# it. DFFHQx4 has no scan twin.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The tree builder's skew limit, which counts a reserve for routing
LAYOUT_CTS_LIMITS = -max_skew 45

# Routing layers of the top's hand-built clock trunk
TRUNK_ROUTING_TCL = $(CURDIR)/tools/trunk_routing.tcl

# Repair settings that the top's floorplan stage keeps in its database
REPAIR_SETTINGS_TCL = $(CURDIR)/tools/repair_settings.tcl

# $(1) result of the stage, $(2) hooks of the stage. The digest of the
# hooks' content is kept beside the result, and the result is removed when
# the digest changes, so that a stage follows content and not file dates.
restage = @digest=$$(cat $(2) | sha256sum | cut -c1-16); \
  if [ -f $(1) ] && [ "$$(cat $(1).hooks 2>/dev/null)" != "$$digest" ]; then \
    echo "restage: hooks of $(notdir $(1)) changed"; rm -f $(1); fi; \
  mkdir -p $(dir $(1)); echo $$digest > $(1).hooks

# ----------------------------------------------------------------------------
# One level's flow
# ----------------------------------------------------------------------------

# Picture of a DEF: $(1) DEF, $(2) image, $(3) further LEFs, $(4) further
# variables
picture = QT_QPA_PLATFORM=offscreen VIEW_DEF=$(1) VIEW_IMAGE=$(2) $(4) \
  TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  CELL_LEFS="$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef $(3)" \
  $(PICTURE_EXE) -exit $(CURDIR)/flow/picture.tcl

# Fill, final report and GDS merge of a level, and copies of its final
# files: $(1) flow call, $(2) work folder, $(3) results, $(4) folder of the
# copies, $(5) design. A copy is replaced only when its content changed;
# the flow merges the GDS on every call, with new time stamps, so those
# are not compared.
define finish_level
	$(1) finish
	cd $(2) && $(1) run RUN_SCRIPT=$(CURDIR)/flow/report_cts.tcl REVIEW_STAGE=6_final RUN_LOG_NAME_STEM=final_review
	mkdir -p $(4)
	for kind in odb def v sdc spef; do \
	  cmp -s $(3)/6_final.$$kind $(4)/$(5).$$kind || cp $(3)/6_final.$$kind $(4)/$(5).$$kind || exit 1; \
	done
	$(PYTHON) scripts/gds_same.py $(3)/6_final.gds $(4)/$(5).gds || cp $(3)/6_final.gds $(4)/$(5).gds
endef

# $(1) name of the run, $(2) netlist, $(3) constraints, $(4) design (the
# name of the run unless given), $(5) work folder under build/DESIGN (flow
# unless given), $(6) further flow variables
define layout_level
$(1)_DESIGN  := $(or $(4),$(1))
$(1)_WORK    := $(CURDIR)/build/$$($(1)_DESIGN)/$(or $(5),flow)
$(1)_RESULTS := $$($(1)_WORK)/results/asap7/$$($(1)_DESIGN)/base
$(1)_LOGS    := $$($(1)_WORK)/logs/asap7/$$($(1)_DESIGN)/base
$(1)_NETLIST := $(2)
$(1)_SDC     := $(3)

# The synthesized netlist and SDC enter as 1_2_yosys.v and .sdc, copied only
# when their content differs. The flow's own synthesis files are dated
# before them, so that it skips synthesis and still reruns every later
# stage when either input changes.
$(1)_ORFS = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$$($(1)_DESIGN)/config.mk \
  WORK_HOME=$$($(1)_WORK) \
  FLOW_HOME=$$(FLOW_HOME) \
  OPENROAD_EXE=$$(LAYOUT_EXE) \
  NUM_CORES=$$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$$($(1)_NETLIST) \
  SDC_FILE=$$($(1)_SDC) \
  FLOW_SDC=$$($(1)_SDC) \
  SRAM_VIEW_DIR=$$(SRAM_VIEW_DIR) \
  DONT_USE_CELLS='$$(LAYOUT_DONT_USE)' \
  CTS_LIMITS='$$(LAYOUT_CTS_LIMITS)' \
  TRUNK_ROUTING_TCL=$$(TRUNK_ROUTING_TCL) \
  REPAIR_SETTINGS_TCL=$$(REPAIR_SETTINGS_TCL) $(6)

$$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_1_yosys_canonicalize.rtlil &: $$($(1)_NETLIST) $$($(1)_SDC)
	@mkdir -p $$(@D)
	@if cmp -s $$($(1)_NETLIST) $$(@D)/1_2_yosys.v && cmp -s $$($(1)_SDC) $$(@D)/1_2_yosys.sdc; then true; else \
	  echo "layout: new netlist or constraints for $(1)"; \
	  cp $$($(1)_NETLIST) $$(@D)/1_2_yosys.v && cp $$($(1)_SDC) $$(@D)/1_2_yosys.sdc && \
	  touch $$(@D)/clock_period.txt $$(@D)/1_1_yosys_canonicalize.rtlil && \
	  touch $$(@D)/1_2_yosys.v $$(@D)/1_2_yosys.sdc; fi

# The flow does not track its hooks, so the result of a stage whose hook
# changed is removed, and that stage and the later ones run again.
$(1)-inputs: $$($(1)_RESULTS)/1_2_yosys.v $$(SRAM_VIEWS)
	$$(call restage,$$($(1)_RESULTS)/2_1_floorplan.odb,flow/common.mk flow/$$($(1)_DESIGN)/config.mk flow/scan_swap.tcl $$(wildcard flow/$$($(1)_DESIGN)/floorplan_*.tcl) \
	  $$(if $$(wildcard flow/$$($(1)_DESIGN)/floorplan_*.tcl),tools/repair_settings.tcl))
	$$(call restage,$$($(1)_RESULTS)/2_4_floorplan_pdn.odb,flow/pdn_check.tcl flow/$$($(1)_DESIGN)/pdn.tcl)
	$$(call restage,$$($(1)_RESULTS)/3_1_place_gp_skip_io.odb,flow/scan_stitch.tcl $$(wildcard flow/$$($(1)_DESIGN)/place_*.tcl))
	$$(call restage,$$($(1)_RESULTS)/4_1_cts.odb,flow/cts_repair.tcl flow/clock_spread.tcl flow/scan_restitch.tcl flow/enable_pull.tcl flow/enable_repeaters.tcl flow/hold_cells.tcl $$(wildcard flow/$$($(1)_DESIGN)/clock_*.tcl))
	$$(if $$(wildcard flow/$$($(1)_DESIGN)/route_*.tcl),$$(call restage,$$($(1)_RESULTS)/5_1_grt.odb,$$(wildcard flow/$$($(1)_DESIGN)/route_*.tcl)))
	$$(call restage,$$($(1)_RESULTS)/5_2_route.odb,flow/route_repair.tcl flow/hold_cells.tcl flow/xtalk_extract.tcl)
	$$(call restage,$$($(1)_RESULTS)/6_final.odb,flow/$$($(1)_DESIGN)/config.mk $$(wildcard flow/$$($(1)_DESIGN)/layer_*.tcl))

# Views for the checks that read DEF and Verilog
$$($(1)_WORK)/placed.def: $$($(1)_RESULTS)/3_3_place_gp.odb
	cd $$($(1)_WORK) && $$($(1)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl \
	  VIEW_DB=$$< VIEW_DEF=$$@ VIEW_NETLIST=$$($(1)_WORK)/placed.v

$$($(1)_WORK)/floorplan.def: $$($(1)_RESULTS)/2_floorplan.odb
	cd $$($(1)_WORK) && $$($(1)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl VIEW_DB=$$< VIEW_DEF=$$@

$(1)-review: $$($(1)_RESULTS)/3_3_place_gp.odb
	cd $$($(1)_WORK) && $$($(1)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=place_review

# Stops on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply, in any stage's log or report
$(1)-flow-check: $(1)-review
	@logs="$$($(1)_LOGS)/*.log $$($(1)_WORK)/reports/asap7/$$($(1)_DESIGN)/base/place_review/check_setup.rpt"; \
	status=0; \
	check() { if grep -H -E "$$$$2" $$$$logs | head -5 | grep .; then echo "flow check: $$$$1"; status=1; fi; }; \
	check "unconstrained endpoint" '$$(FLOW_UNCONSTRAINED)'; \
	check "constraint that matches nothing" '$$(FLOW_UNMATCHED)'; \
	check "illegal macro" '$$(FLOW_ILLEGAL_MACRO)'; \
	check "unconnected supply" '$$(FLOW_SUPPLY)'; \
	for net in VDD VSS; do \
	  grep -q "All shapes on net $$$$net are connected" $$($(1)_LOGS)/2_4_floorplan_pdn.log \
	    || { echo "flow check: supply $$$$net not shown connected"; status=1; }; \
	done; \
	test $$$$status -eq 0 && echo "flow check: $(1) clean"; exit $$$$status

$$($(1)_WORK)/placed.png: $$($(1)_WORK)/placed.def
	$$(call picture,$$<,$$@,$$(EXTRA_PICTURE_LEFS))
endef

# Messages that the flow check stops on
FLOW_UNCONSTRAINED = unconstrained endpoints|missing set_(input|output)_delay
FLOW_UNMATCHED     = \[WARNING STA-[0-9]+\] .*(not found\.|does nothing)
FLOW_ILLEGAL_MACRO = illegal fixed cell|\[WARNING DPL-(9520|9532)\]|\[ERROR (MPL|PDN|IFP)-
FLOW_SUPPLY        = \[(WARNING|ERROR) PSM-|has no supply|unconnected supply

$(SRAM_VIEWS): scripts/sram_views.py
	$(PYTHON) scripts/sram_views.py --out $(SRAM_VIEW_DIR)

.PHONY: sram-views
sram-views: $(SRAM_VIEWS)

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

SLICE_NETLIST ?= $(CURDIR)/build/ormara_slice/synth/ormara_slice.v
SLICE_SDC     ?= $(CURDIR)/constraints/ormara_slice.sdc

$(eval $(call layout_level,ormara_slice,$(SLICE_NETLIST),$(SLICE_SDC)))

.PHONY: place-slice floorplan-slice outline-slice
place-slice: ormara_slice-inputs
	$(ormara_slice_ORFS) $(ormara_slice_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory $(CURDIR)/build/ormara_slice/flow/placed.def $(CURDIR)/build/ormara_slice/flow/floorplan.def

floorplan-slice: ormara_slice-inputs
	$(ormara_slice_ORFS) $(ormara_slice_RESULTS)/2_floorplan.odb

outline-slice: ormara_slice-inputs
	$(ormara_slice_ORFS) $(ormara_slice_RESULTS)/1_synth.odb
	$(ormara_slice_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ormara_slice/outline.tcl

$(ormara_slice_RESULTS)/3_3_place_gp.odb: ormara_slice-inputs
	$(ormara_slice_ORFS) $@

# Clock tree and global route of the slice, each with its review
.PHONY: cts-slice groute-slice
cts-slice: ormara_slice-inputs
	$(ormara_slice_ORFS) $(ormara_slice_RESULTS)/4_1_cts.odb
	cd $(ormara_slice_WORK) && $(ormara_slice_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_cts.tcl \
	  REVIEW_STAGE=4_1_cts RUN_LOG_NAME_STEM=cts_review

groute-slice: cts-slice
	$(ormara_slice_ORFS) $(ormara_slice_RESULTS)/5_1_grt.odb
	cd $(ormara_slice_WORK) && $(ormara_slice_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_cts.tcl \
	  REVIEW_STAGE=5_1_grt RUN_LOG_NAME_STEM=grt_review

# Detailed route with hold repair after it, then fill cells, the final
# report and the GDS merge. The sign-off reads the copies in SLICE_FINAL.
SLICE_FINAL := $(CURDIR)/build/ormara_slice/final

.PHONY: route-slice final-slice
route-slice: groute-slice
	$(ormara_slice_ORFS) $(ormara_slice_RESULTS)/5_2_route.odb

final-slice: route-slice
	$(call finish_level,$(ormara_slice_ORFS),$(ormara_slice_WORK),$(ormara_slice_RESULTS),$(SLICE_FINAL),ormara_slice)
	$(MAKE) --no-print-directory slice-views
	$(MAKE) --no-print-directory $(SLICE_FINAL)/ormara_slice.png

$(SLICE_FINAL)/ormara_slice.png: $(SLICE_FINAL)/ormara_slice.def
	$(call picture,$<,$@,)

# Early abstract of the placed slice for the top's floorplan, one session a
# corner
SLICE_ABSTRACT_DIR := $(CURDIR)/build/ormara_slice/flow/abstract
SLICE_CORNERS      := slow typical fast
SLICE_ABSTRACT     := $(SLICE_ABSTRACT_DIR)/ormara_slice.lef \
  $(foreach corner,$(SLICE_CORNERS),$(SLICE_ABSTRACT_DIR)/ormara_slice_$(corner).lib)

# $(1) flow call, $(2) its work folder, $(3) database, $(4) SPEF or none,
# $(5) folder, $(6) corners, $(7) further variables. The views are written
# into a staging folder and copied over only where their content changed,
# so that the flows that read them follow content and not file dates.
define write_views
	rm -rf $(5)/staging
	for corner in $(6); do \
	  (cd $(2) && $(1) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl ABSTRACT_DB=$(3) ABSTRACT_SPEF=$(4) \
	    ABSTRACT_DIR=$(5)/staging CORNERS=$$corner RUN_LOG_NAME_STEM=views_$$corner $(7)) || exit 1; \
	done
	for file in $(5)/staging/*; do \
	  cmp -s $$file $(5)/$$(basename $$file) || cp $$file $(5)/ || exit 1; \
	done
	rm -rf $(5)/staging
endef

$(SLICE_ABSTRACT) &: $(ormara_slice_RESULTS)/3_3_place_gp.odb flow/abstract.tcl
	$(call write_views,$(ormara_slice_ORFS),$(ormara_slice_WORK),$(ormara_slice_RESULTS)/3_3_place_gp.odb,,$(SLICE_ABSTRACT_DIR),$(SLICE_CORNERS))

# Views of the routed slice for the top, from its final database and
# extracted wires, one session a corner, with the clock insertion inside
# the slice that the top's tree balances against
SLICE_VIEWS := $(SLICE_FINAL)/ormara_slice.lef $(SLICE_FINAL)/clock_insertion_slow.txt \
  $(foreach corner,$(SLICE_CORNERS),$(SLICE_FINAL)/ormara_slice_$(corner).lib)

$(SLICE_VIEWS) &: $(SLICE_FINAL)/ormara_slice.odb $(SLICE_FINAL)/ormara_slice.spef flow/abstract.tcl
	$(call write_views,$(ormara_slice_ORFS),$(ormara_slice_WORK),$(SLICE_FINAL)/ormara_slice.odb,$(SLICE_FINAL)/ormara_slice.spef,$(SLICE_FINAL),$(SLICE_CORNERS),ABSTRACT_INSERTION=1)

.PHONY: slice-views
slice-views: $(SLICE_VIEWS)

.PHONY: slice-abstract
slice-abstract: $(SLICE_ABSTRACT)

# The top's picture draws the slices from their abstract
EXTRA_PICTURE_LEFS ?= $(wildcard $(SLICE_ABSTRACT_DIR)/ormara_slice.lef)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

TOP_NETLIST ?= $(CURDIR)/build/ormara_mc/synth/ormara_mc.v
TOP_SDC     ?= $(CURDIR)/constraints/ormara_mc.sdc

$(eval $(call layout_level,ormara_mc,$(TOP_NETLIST),$(TOP_SDC)))

.PHONY: place-top
place-top: $(SLICE_ABSTRACT) ormara_mc-inputs
	$(ormara_mc_ORFS) $(ormara_mc_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory $(CURDIR)/build/ormara_mc/flow/placed.def

# ----------------------------------------------------------------------------
# Top on the routed slice
# ----------------------------------------------------------------------------

# The same flow in a folder of its own, on the views of the routed slice,
# from the floorplan through the clock tree, routing and the GDS. The
# placement above, on the placed slice's abstract, stays for the quick
# checks.
$(eval $(call layout_level,ormara_mc_routed,$(TOP_NETLIST),$(TOP_SDC),ormara_mc,routed,SLICE_VIEW_DIR=$(SLICE_FINAL)))

TOP_FINAL := $(CURDIR)/build/ormara_mc/final

.PHONY: place-top-routed cts-top groute-top route-top final-top
place-top-routed: $(SLICE_VIEWS) ormara_mc_routed-inputs
	$(ormara_mc_routed_ORFS) $(ormara_mc_routed_RESULTS)/3_3_place_gp.odb

cts-top: place-top-routed
	$(ormara_mc_routed_ORFS) $(ormara_mc_routed_RESULTS)/4_1_cts.odb
	cd $(ormara_mc_routed_WORK) && $(ormara_mc_routed_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_cts.tcl \
	  REVIEW_STAGE=4_1_cts RUN_LOG_NAME_STEM=cts_review

groute-top: cts-top
	$(ormara_mc_routed_ORFS) $(ormara_mc_routed_RESULTS)/5_1_grt.odb
	cd $(ormara_mc_routed_WORK) && $(ormara_mc_routed_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_cts.tcl \
	  REVIEW_STAGE=5_1_grt RUN_LOG_NAME_STEM=grt_review

route-top: groute-top
	$(ormara_mc_routed_ORFS) $(ormara_mc_routed_RESULTS)/5_2_route.odb

final-top: route-top
	$(call finish_level,$(ormara_mc_routed_ORFS),$(ormara_mc_routed_WORK),$(ormara_mc_routed_RESULTS),$(TOP_FINAL),ormara_mc)
	$(MAKE) --no-print-directory $(TOP_FINAL)/ormara_mc.png

$(TOP_FINAL)/ormara_mc.png: $(TOP_FINAL)/ormara_mc.def flow/picture.tcl
	$(call picture,$<,$@,$(SLICE_FINAL)/ormara_slice.lef,VIEW_NETS=1)

# Views of the routed top for chip integration, one session a corner. The
# top's typical corner list has no slice view, so it is given here.
TOP_CORNERS := slow typical fast
TOP_VIEWS   := $(TOP_FINAL)/ormara_mc.lef $(foreach corner,$(TOP_CORNERS),$(TOP_FINAL)/ormara_mc_$(corner).lib)

$(TOP_VIEWS) &: $(TOP_FINAL)/ormara_mc.odb $(TOP_FINAL)/ormara_mc.spef flow/abstract.tcl $(SLICE_VIEWS)
	$(call write_views,$(ormara_mc_routed_ORFS),$(ormara_mc_routed_WORK),$(TOP_FINAL)/ormara_mc.odb,$(TOP_FINAL)/ormara_mc.spef,$(TOP_FINAL),$(TOP_CORNERS),ABSTRACT_EXTRA_LIBS_TYPICAL=$(SLICE_FINAL)/ormara_slice_typical.lib)

.PHONY: top-views
top-views: $(TOP_VIEWS)

# Constraints of each mode of both levels, written out flat behind the
# built tree
HANDOFF     := $(CURDIR)/build/handoff
MODE_SDCS   := $(foreach level,ormara_slice ormara_mc,$(foreach mode,func scan_shift,$(HANDOFF)/$(level)_$(mode).sdc))

$(HANDOFF)/ormara_slice_%.sdc: constraints/ormara_slice_%.sdc constraints/ormara_slice.sdc $(SLICE_FINAL)/ormara_slice.odb flow/write_mode_sdc.tcl
	mkdir -p $(@D)
	cd $(ormara_slice_WORK) && $(ormara_slice_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_mode_sdc.tcl \
	  MODE_DB=$(SLICE_FINAL)/ormara_slice.odb MODE_SDC=$(CURDIR)/$< MODE_OUT=$@ RUN_LOG_NAME_STEM=mode_sdc_$*

$(HANDOFF)/ormara_mc_%.sdc: constraints/ormara_mc_%.sdc constraints/ormara_mc.sdc $(TOP_FINAL)/ormara_mc.odb flow/write_mode_sdc.tcl
	mkdir -p $(@D)
	cd $(ormara_mc_routed_WORK) && $(ormara_mc_routed_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_mode_sdc.tcl \
	  MODE_DB=$(TOP_FINAL)/ormara_mc.odb MODE_SDC=$(CURDIR)/$< MODE_OUT=$@ RUN_LOG_NAME_STEM=mode_sdc_$*

# Hand-off views of both levels in one folder
.PHONY: handoff
handoff: final-slice final-top
	$(MAKE) --no-print-directory $(TOP_VIEWS) $(MODE_SDCS)
	mkdir -p $(HANDOFF)
	for level in ormara_slice ormara_mc; do \
	  folder=$(CURDIR)/build/$$level/final; \
	  for file in $${level}.gds $${level}.lef $${level}.v $${level}.spef \
	      $(foreach corner,slow typical fast,$${level}_$(corner).lib); do \
	    cmp -s $$folder/$$file $(HANDOFF)/$$file || cp $$folder/$$file $(HANDOFF)/ || exit 1; \
	  done; \
	done
	ls -l $(HANDOFF)
