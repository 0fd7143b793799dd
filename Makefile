# ============================================================================
# Makefile
# Ormara-MC synthesis, layout and checks
# ============================================================================

.DEFAULT_GOAL := place-slice

PYTHON ?= python3

include $(sort $(wildcard tools/*.mk))
include scripts/census.mk
include scripts/xtalk.mk
include scripts/glitch.mk

.PHONY: synth model bench early check check-floorplan ci signoff

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

synth: synth-slice synth-top

model:
	$(MAKE) -C model

# ----------------------------------------------------------------------------
# Packages
# ----------------------------------------------------------------------------

# System packages and Python modules of the build and the own checks. The
# layout, simulation and sign-off tools are the machine's.
.PHONY: deps
deps:
	PYTHON=$(PYTHON) bash scripts/install_deps.sh

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Locked limits, design files, the testbench, its coverage and its mutants
# at both levels. The mutant check reruns the bench for each mutant, so it
# gets most cores. Coverage joined at the RTL freeze. Each level reports in
# a folder of its own, apart from the whole sign-off runs.
SIGNOFF_CORES ?= 12

bench: $(SRAM_VIEWS)
	signoff run signoff/ormara_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff_bench/ormara_slice
	signoff run signoff/ormara_mc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff_bench/ormara_mc

# Constraints and taps before routing, each level on the DEF that it placed.
# The top reads the slice from the abstract of the placed slice.
EARLY_SLICE_VIEWS = -D slice_lef=build/ormara_slice/flow/abstract/ormara_slice.lef \
  $(foreach corner,slow typical fast,-D slice_$(corner)=build/ormara_slice/flow/abstract/ormara_slice_$(corner).lib)

early: place-slice place-top
	signoff run signoff/ormara_slice.toml --early build/ormara_slice/flow/placed.def \
	  --out build/signoff_early/ormara_slice
	signoff run signoff/ormara_mc.toml --early build/ormara_mc/flow/placed.def $(EARLY_SLICE_VIEWS) \
	  --out build/signoff_early/ormara_mc

check-floorplan: place-slice place-top
	$(PYTHON) scripts/check_floorplan.py --config flow/ormara_slice/config.mk \
	  --floorplan build/ormara_slice/flow/floorplan.def \
	  --placed build/ormara_slice/flow/placed.def \
	  --chains build/ormara_slice/flow/results/asap7/ormara_slice/base/scan_chains.txt
	$(PYTHON) scripts/check_floorplan.py --config flow/ormara_mc/config.mk \
	  --placed build/ormara_mc/flow/placed.def \
	  --chains build/ormara_mc/flow/results/asap7/ormara_mc/base/scan_chains.txt \
	  --extra-lef build/ormara_slice/flow/abstract/ormara_slice.lef

check: ormara_slice-flow-check ormara_mc-flow-check equivalence-slice check-floorplan

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every step runs, a failed one too, and the last line counts them
CI_STEPS = ci-bench ci-place ci-equivalence ci-early ci-floorplan

ci-bench: bench
ci-place: synth place-slice ormara_slice-flow-check place-top ormara_mc-flow-check
ci-equivalence: equivalence-slice
ci-early: early
ci-floorplan: check-floorplan

.PHONY: ci $(CI_STEPS)
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=PASS; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	mkdir -p build; echo "$$passed passed, $$failed failed" | tee build/ci-summary.txt; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Runs the whole sign-off at both levels on their final layouts, the top's
# on the routed slice's views, then the own checks
# SIGNOFF_RECORD=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_RECORD ?=

signoff: own-checks-ready final-slice final-top
	signoff run signoff/ormara_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)
	signoff run signoff/ormara_mc.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)
	$(MAKE) --no-print-directory own-checks

# Feed points of the top's bumps in its sign-off configuration, from the
# straps of the top's DEF
.PHONY: bump-sources
bump-sources: $(ormara_mc_routed_WORK)/placed.def
	$(PYTHON) scripts/bump_sources.py --def $< --update signoff/ormara_mc.toml

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

.PHONY: xcheck
xcheck:
	bash tools/xcheck.sh

# ----------------------------------------------------------------------------
# Own checks on the final layouts
# ----------------------------------------------------------------------------

# Each reads the sign-off command's outputs of both levels, so it runs after
# both whole sign-off runs
SIGNOFF_SLICE = build/signoff/ormara_slice
SIGNOFF_TOP   = build/signoff/ormara_mc

.PHONY: scan-shift vt-share clock-window flat-timing ir-sum own-checks own-checks-ready
scan-shift: scan-shift-slice scan-shift-top

# Each check first tests the tools and modules of its later steps, and
# make signoff tests them all before its hours of layout and sign-off
REQUIRE = PYTHON=$(PYTHON) bash scripts/require.sh
IR_CONTEXT_NEEDS = --tool openroad --module numpy --module matplotlib

own-checks-ready:
	$(REQUIRE) own-checks --tool signoff --tool $(LAYOUT_EXE) --tool $(SIMULATOR_EXE) --tool ngspice \
	  $(IR_CONTEXT_NEEDS)

vt-share:
	$(REQUIRE) vt-share
	$(PYTHON) scripts/vt_share.py --top ormara_mc --macro fakeram_256x128 --macro fakeram7_64x28 \
	  $(SIGNOFF_TOP)/layout/final.v $(SIGNOFF_SLICE)/layout/final.v

FLAT_ENV = FLOW_HOME=$(FLOW_HOME) FLAT_SRAM_LIBS="$(SRAM_VIEWS)" \
  FLAT_TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v FLAT_SLICE_NETLIST=$(SIGNOFF_SLICE)/layout/final.v \
  FLAT_TOP_SPEF_SLOW=$(SIGNOFF_TOP)/parasitics/SS.spef FLAT_TOP_SPEF_FAST=$(SIGNOFF_TOP)/parasitics/FF.spef \
  FLAT_SLICE_SPEF_SLOW=$(SIGNOFF_SLICE)/parasitics/SS.spef FLAT_SLICE_SPEF_FAST=$(SIGNOFF_SLICE)/parasitics/FF.spef

clock-window: $(SRAM_VIEWS)
	$(REQUIRE) clock-window --tool $(LAYOUT_EXE)
	$(FLAT_ENV) bash scripts/flat_scenes.sh scripts/clock_window.tcl build/checks/flat $(LAYOUT_EXE) -threads 2

flat-timing: $(SRAM_VIEWS)
	$(REQUIRE) flat-timing --tool $(LAYOUT_EXE)
	$(FLAT_ENV) bash scripts/flat_scenes.sh scripts/flat_timing.tcl build/checks/flat $(LAYOUT_EXE) -threads 2

ir-sum:
	$(REQUIRE) ir-sum
	$(PYTHON) scripts/ir_sum.py --slice-report $(SIGNOFF_SLICE)/report.json \
	  --top-report $(SIGNOFF_TOP)/report.json --top-ir $(SIGNOFF_TOP)/ir \
	  --instances 'u_slice*' --copies 8 --power VDD --ground VSS --supply 0.7

# Every check runs, a failed one too, and the last line counts the
# verdicts. A check that exits 0 and prints OPEN has only listed misses
# left, and counts as open rather than passed, as in the sign-off's verdict.
OWN_CHECKS ?= xcheck scan-shift vt-share clock-window flat-timing xtalk-timing glitch ir-sum ir-context
OWN_LOGS    = build/checks/own

own-checks:
	@mkdir -p $(OWN_LOGS); passed=0; open=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  rm -f $(OWN_LOGS)/$$check.status; \
	  { $(MAKE) --no-print-directory $$check; echo $$? > $(OWN_LOGS)/$$check.status; } 2>&1 | tee $(OWN_LOGS)/$$check.log; \
	  if [ "$$(cat $(OWN_LOGS)/$$check.status 2>/dev/null)" != 0 ]; then result=FAIL; failed=$$((failed + 1)); \
	  elif grep -Eq '^[a-z ]+: OPEN' $(OWN_LOGS)/$$check.log; then result=OPEN; open=$$((open + 1)); \
	  else result=PASS; passed=$$((passed + 1)); fi; \
	  echo "own-checks: $$check $$result"; \
	done; \
	echo "own checks: $$passed passed, $$open open, $$failed failed" | tee $(OWN_LOGS)/summary.txt; \
	test $$failed -eq 0

# Further draws of the drc check on the final layouts, each in a folder of
# its own, and the share of each die's windows that the whole run and the
# draws covered together
DRC_SEEDS_SLICE ?= 2 3 4 5
DRC_SEEDS_TOP   ?= 2 3 4 5 6 7
DRC_DRAWS        = build/drc_draws

.PHONY: drc-draws drc-coverage
drc-draws:
	for seed in $(DRC_SEEDS_SLICE); do \
	  signoff run signoff/ormara_slice.toml --only drc --seed $$seed -j $(SIGNOFF_CORES) \
	    --out $(DRC_DRAWS)/ormara_slice_seed$$seed || exit 1; \
	done
	for seed in $(DRC_SEEDS_TOP); do \
	  signoff run signoff/ormara_mc.toml --only drc --seed $$seed -j $(SIGNOFF_CORES) \
	    --out $(DRC_DRAWS)/ormara_mc_seed$$seed || exit 1; \
	done
	$(MAKE) --no-print-directory drc-coverage

drc-coverage:
	$(PYTHON) scripts/drc_coverage.py $(SIGNOFF_SLICE) $(addprefix $(DRC_DRAWS)/ormara_slice_seed,$(DRC_SEEDS_SLICE))
	$(PYTHON) scripts/drc_coverage.py $(SIGNOFF_TOP) $(addprefix $(DRC_DRAWS)/ormara_mc_seed,$(DRC_SEEDS_TOP))

# Static drop of the flat block, each slice opened up under the top's
# grid, from both levels' sign-off results. IR_BEFORE names the summary of
# an earlier analysis to compare with, place by place.
IR_BEFORE ?=

.PHONY: ir-context
ir-context:
	$(REQUIRE) ir-context $(IR_CONTEXT_NEEDS)
	$(PYTHON) scripts/ir_context.py --top-run $(CURDIR)/$(SIGNOFF_TOP) --slice-run $(CURDIR)/$(SIGNOFF_SLICE) \
	  --slice-lef $(CURDIR)/build/ormara_slice/final/ormara_slice.lef --config signoff/ormara_mc.toml \
	  --out $(CURDIR)/build/ir_context/run --threads 4 $(if $(IR_BEFORE),--before $(abspath $(IR_BEFORE)))

# Drop maps of both rails at both levels from the sign-off's drop checks;
# in the top's map each slice is the one point that the top feeds it at
IR_MAPS = build/checks/ir_maps

.PHONY: ir-maps
ir-maps:
	mkdir -p $(IR_MAPS)
	for net in VDD VSS; do \
	  ground=$$( [ $$net = VSS ] && echo --ground ); \
	  $(PYTHON) scripts/ir_map.py --voltages $(SIGNOFF_SLICE)/ir/$$net.voltage.csv $$ground \
	    --die 128.15 120.15 --pixels 480 --out $(IR_MAPS)/ormara_slice_$$net.png || exit 1; \
	  $(PYTHON) scripts/ir_map.py --voltages $(SIGNOFF_TOP)/ir/$$net.voltage.csv $$ground \
	    --die 602.6 301.3 --pixels 900 --mark 'u_slice*' --out $(IR_MAPS)/ormara_mc_$$net.png || exit 1; \
	done
