# ============================================================================
# scan.mk
# Scan shift simulation of the stitched netlists in Poppy
# ============================================================================

FLOW_HOME   ?= /opt/orfs/flow
PYTHON        ?= python3
SCAN_SEED     ?= 1
SIMULATOR_EXE ?= poppy

SCAN_WORK     := $(CURDIR)/build/checks/scan_shift
SCAN_CELL_DIR := $(SCAN_WORK)/cells
SCAN_KIT_DIR  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT      := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
SCAN_CELLS    := $(SCAN_CELL_DIR)/cells_R.v $(SCAN_CELL_DIR)/cells_L.v $(SCAN_CELL_DIR)/cells_SL.v
SCAN_MODELS   := $(CURDIR)/tb/models/fakeram_256x128.sv $(CURDIR)/tb/models/fakeram7_64x28.sv

# The final netlists of both levels, and the chains as each was re-ordered
# behind its clock tree
SCAN_SLICE_NETLIST ?= $(CURDIR)/build/ormara_slice/final/ormara_slice.v
SCAN_SLICE_CHAINS  ?= $(CURDIR)/build/ormara_slice/flow/results/asap7/ormara_slice/base/scan_chains_cts.txt
SCAN_TOP_NETLIST   ?= $(CURDIR)/build/ormara_mc/final/ormara_mc.v
SCAN_TOP_CHAINS    ?= $(CURDIR)/build/ormara_mc/routed/results/asap7/ormara_mc/base/scan_chains_cts.txt

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The platform models RVT only, so LVT and SLVT are renamed copies. Every
# flop gets 10 ps from clock to output, so that no shifted bit can race the
# clock through a zero-delay clock tree or hold buffers.
$(SCAN_CELL_DIR)/cells_%.v: $(addprefix $(SCAN_KIT_DIR)/asap7sc7p5t_,$(addsuffix .v,$(SCAN_KIT)))
	mkdir -p $(@D)
	cat $^ | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  -e 's/^\(\s*\)buf (\(QN\?, int_fwire_IQN\?\));/\1buf #(0.01) (\2);/' > $@.new
	! grep -q 'buf (QN\?, int_fwire' $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------

# $(1) level, $(2) module, $(3) netlists, $(4) chain files as MODULE=FILE
define scan_shift_level
.PHONY: scan-shift-$(1)
scan-shift-$(1): $$(SCAN_CELLS)
	@PYTHON=$$(PYTHON) bash scripts/require.sh scan-shift-$(1) --tool $$(SIMULATOR_EXE)
	@mkdir -p $$(SCAN_WORK)/$(1)
	@printf '%s\n' $$(SCAN_CELLS) $$(SCAN_MODELS) $(3) $(CURDIR)/scripts/scan_shift/scan_shift_tb.sv \
	  > $$(SCAN_WORK)/$(1)/files.f
	@status=0; \
	$$(PYTHON) scripts/scan_shift/trace_chains.py --top $(2) --out $$(SCAN_WORK)/$(1) \
	  $$(addprefix --netlist ,$(3)) $$(addprefix --cells ,$$(SCAN_CELLS) $$(SCAN_MODELS)) $$(addprefix --chains ,$(4)) \
	  --clock core_clk --clock ring_clk > $$(SCAN_WORK)/$(1)/trace.log || status=1; \
	cat $$(SCAN_WORK)/$(1)/trace.log; \
	$$(SIMULATOR_EXE) sim -f $$(SCAN_WORK)/$(1)/files.f +incdir+$$(SCAN_WORK)/$(1) --top scan_shift_tb \
	  -nospecify --seed $$(SCAN_SEED) +seed=$$(SCAN_SEED) --threads 2 \
	  > $$(SCAN_WORK)/$(1)/sim.log 2>&1 || status=1; \
	grep -E '^(scan shift|SCAN SHIFT)|rror' $$(SCAN_WORK)/$(1)/sim.log | grep -v -i warning | tail -40; \
	grep -q '^SCAN SHIFT PASS' $$(SCAN_WORK)/$(1)/sim.log || status=1; \
	if [ $$$$status -eq 0 ]; then echo "scan-shift-$(1): PASS"; \
	else echo "scan-shift-$(1): FAIL (logs in $$(SCAN_WORK)/$(1))"; fi; \
	exit $$$$status
endef

$(eval $(call scan_shift_level,slice,ormara_slice,$(SCAN_SLICE_NETLIST),ormara_slice=$(SCAN_SLICE_CHAINS)))
$(eval $(call scan_shift_level,top,ormara_mc,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),ormara_mc=$(SCAN_TOP_CHAINS) ormara_slice=$(SCAN_SLICE_CHAINS)))
