# ============================================================================
# synth_units.mk
# Top-level cell count by unit and setting trials
# ============================================================================

synth_units_saved_goal := $(.DEFAULT_GOAL)

PYTHON ?= python3

SYNTH_UNITS_DIR    := build/ormara_mc/synth_units
SYNTH_UNITS_TRIALS := project borders polarity arms policy kept registers gates relaxed open

# The Liberty files that the synthesis script reads, for areas and pin
# directions
SYNTH_UNITS_KIT  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_UNITS_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(SYNTH_UNITS_KIT)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(SYNTH_UNITS_KIT)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(SYNTH_UNITS_KIT)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_UNITS_KIT)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_UNITS_KIT)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

.PHONY: synth-top-units

synth-top-units: $(SYNTH_UNITS_DIR)/units.txt
	@sed '/^Cells by unit and trial/,$$d' $<

# ----------------------------------------------------------------------------
# Trial netlists
# ----------------------------------------------------------------------------

# Each trial reruns when the top's synthesis inputs change. The runs go one
# after another at SYNTH_THREADS each.
$(SYNTH_UNITS_DIR)/%/units.v: $(TOP_SYNTH_DIR)/inputs.sha256 tools/synth_units.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_TRIAL=$* gatesyn tools/synth_units.tcl ormara_mc $(@D) \
	  $(TOP_SOURCES) > $(@D)/synth.log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/synth.log; exit 1; }

.NOTPARALLEL: $(SYNTH_UNITS_DIR)/units.txt

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

$(SYNTH_UNITS_DIR)/units.txt: $(TOP_SYNTH_DIR)/ormara_mc.v tools/synth_units.py \
  $(foreach trial,$(SYNTH_UNITS_TRIALS),$(SYNTH_UNITS_DIR)/$(trial)/units.v)
	$(PYTHON) tools/synth_units.py --liberty $(SYNTH_UNITS_LIBS) --flat $(TOP_SYNTH_DIR)/ormara_mc.v \
	  --trial $(foreach trial,$(SYNTH_UNITS_TRIALS),$(trial)=$(SYNTH_UNITS_DIR)/$(trial)/units.v) > $@.new
	mv $@.new $@

.DEFAULT_GOAL := $(synth_units_saved_goal)
