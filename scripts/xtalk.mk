# ============================================================================
# xtalk.mk
# Crosstalk delta-delay bound at each level and flat
# ============================================================================

XTALK_OUT    ?= build/checks/xtalk
XTALK_LEVELS ?= slice top flat
XTALK_JOBS   ?= 3
XTALK_MISSES ?= tests/xtalk_misses.tsv

XTALK_ENV = FLOW_HOME=$(FLOW_HOME) FLAT_SRAM_LIBS="$(SRAM_VIEWS)" \
  FLAT_TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v FLAT_SLICE_NETLIST=$(SIGNOFF_SLICE)/layout/final.v \
  XTALK_TOP_SPEF_SLOW=$(SIGNOFF_TOP)/parasitics/SS.spef XTALK_TOP_SPEF_FAST=$(SIGNOFF_TOP)/parasitics/FF.spef \
  XTALK_SLICE_SPEF_SLOW=$(SIGNOFF_SLICE)/parasitics/SS.spef XTALK_SLICE_SPEF_FAST=$(SIGNOFF_SLICE)/parasitics/FF.spef \
  XTALK_SLICE_LIB_SLOW=$(CURDIR)/build/ormara_slice/final/ormara_slice_slow.lib \
  XTALK_SLICE_LIB_FAST=$(CURDIR)/build/ormara_slice/final/ormara_slice_fast.lib

.PHONY: xtalk-timing
xtalk-timing: $(SRAM_VIEWS)
	$(REQUIRE) xtalk-timing --tool $(LAYOUT_EXE)
	@mkdir -p $(XTALK_OUT)
	@for level in $(XTALK_LEVELS); do for corner in slow fast; do for mode in func scan_shift; do \
	  echo $$level $$corner $$mode; done; done; done | \
	  $(XTALK_ENV) xargs -P $(XTALK_JOBS) -L 1 sh -c 'bash scripts/xtalk_scene.sh $$0 $$1 $$2 \
	    $(CURDIR)/$(XTALK_OUT)/$$0_$$1_$$2 $(PYTHON) $(LAYOUT_EXE) -threads 2 \
	    > $(CURDIR)/$(XTALK_OUT)/$$0_$$1_$$2.log 2>&1'; \
	  status=$$?; cat $(addprefix $(XTALK_OUT)/,$(foreach level,$(XTALK_LEVELS),$(foreach corner,slow fast,$(foreach mode,func scan_shift,$(level)_$(corner)_$(mode).log)))); \
	  test $$status -eq 0 && $(MAKE) --no-print-directory xtalk-report

# Verdict on the scenes already in XTALK_OUT, so that a changed list can be
# judged without timing the scenes again
.PHONY: xtalk-report
xtalk-report:
	$(PYTHON) scripts/xtalk_report.py $(XTALK_OUT) --levels $(XTALK_LEVELS) \
	  $(if $(XTALK_MISSES),--misses $(XTALK_MISSES))
