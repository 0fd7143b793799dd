# ============================================================================
# glitch.mk
# Coupled glitch peaks against the receivers' noise margins
# ============================================================================

GLITCH_OUT    ?= build/checks/glitch
GLITCH_LEVELS ?= slice top flat
GLITCH_JOBS   ?= 3
GLITCH_PROCS  ?= 6
GLITCH_SIMS   ?= 8
GLITCH_MISSES ?= tests/glitch_misses.tsv
GLITCH_SLICE_VIEWS ?= build/ormara_slice/final

# Input ports are held by the constraints' driving cell, which the
# netlists need not hold, so its holding resistance is measured as well
GLITCH_PORT_DRIVER = BUFx4_ASAP7_75t_L

GLITCH_ENV = FLOW_HOME=$(FLOW_HOME) FLAT_SRAM_LIBS="$(SRAM_VIEWS)" \
  FLAT_TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v FLAT_SLICE_NETLIST=$(SIGNOFF_SLICE)/layout/final.v

.PHONY: noise-margins glitch-slews glitch
noise-margins:
	$(REQUIRE) noise-margins --tool ngspice
	@mkdir -p $(GLITCH_OUT)
	$(PYTHON) scripts/noise_margins.py $(SIGNOFF_SLICE)/layout/final.v $(SIGNOFF_TOP)/layout/final.v \
	  --cell $(GLITCH_PORT_DRIVER) --out $(GLITCH_OUT)/margins.csv --work $(GLITCH_OUT)/margins --jobs $(GLITCH_SIMS)

# Fastest slews of every driver and the nets that each mode holds
# constant, from the timer at each level, corner and mode
glitch-slews: $(SRAM_VIEWS)
	$(REQUIRE) glitch-slews --tool $(LAYOUT_EXE)
	@mkdir -p $(GLITCH_OUT)/slews
	@for level in $(GLITCH_LEVELS); do for corner in slow fast; do for mode in func scan_shift; do \
	  echo $$level $$corner $$mode; done; done; done | \
	  $(GLITCH_ENV) xargs -P $(GLITCH_JOBS) -L 1 sh -c 'spef=$$(test $$1 = slow && echo SS || echo FF); \
	    top=$(SIGNOFF_TOP)/parasitics/$$spef.spef; slice=$(SIGNOFF_SLICE)/parasitics/$$spef.spef; \
	    XTALK_LEVEL=$$0 XTALK_CORNER=$$1 XTALK_MODE=$$2 XTALK_WORK=$(abspath $(GLITCH_OUT))/slews \
	    GLITCH_SLEWS=$(abspath $(GLITCH_OUT))/slews/$$0_$$1_$$2.tsv \
	    XTALK_TOP_SPEF=$$top XTALK_SLICE_SPEF=$$slice FLAT_TOP_SPEF=$$top FLAT_SLICE_SPEF=$$slice \
	    XTALK_SLICE_LIB=$(abspath $(GLITCH_SLICE_VIEWS))/ormara_slice_$$1.lib \
	    $(LAYOUT_EXE) -threads 2 -no_init -exit scripts/xtalk_slews.tcl \
	    > $(abspath $(GLITCH_OUT))/slews/$$0_$$1_$$2.log 2>&1; status=$$?; \
	    grep "^xtalk slews:" $(abspath $(GLITCH_OUT))/slews/$$0_$$1_$$2.log; \
	    test $$status -eq 0 && grep -q "^xtalk slews: .* PASS$$" $(abspath $(GLITCH_OUT))/slews/$$0_$$1_$$2.log'

# One extraction serves both corners (the sign-off writes the same file
# for each), which the check reads once
glitch: noise-margins glitch-slews
	$(REQUIRE) glitch --module numpy
	@for level in $(SIGNOFF_SLICE) $(SIGNOFF_TOP); do \
	  cmp -s $$level/parasitics/SS.spef $$level/parasitics/FF.spef || \
	    { echo "glitch: $$level has different parasitics for the corners, which the check reads as one"; \
	      echo "glitch: FAIL"; exit 1; }; done
	$(PYTHON) scripts/xtalk_glitch.py --levels $(subst $(space),$(comma),$(GLITCH_LEVELS)) \
	  --top-spef $(SIGNOFF_TOP)/parasitics/SS.spef --slice-spef $(SIGNOFF_SLICE)/parasitics/SS.spef \
	  --margins $(GLITCH_OUT)/margins.csv --slews $(GLITCH_OUT)/slews \
	  $(addprefix --sram-lib ,$(SRAM_VIEWS)) --out $(GLITCH_OUT) --jobs $(GLITCH_PROCS) \
	  $(if $(GLITCH_MISSES),--misses $(GLITCH_MISSES))

comma := ,
space := $(empty) $(empty)
