# ============================================================================
# eqcheck.mk
# Placed slice netlist against its RTL
# ============================================================================

EQCHECK_KIT  ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBS := $(foreach vt,LVT RVT SLVT, \
  $(EQCHECK_KIT)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(EQCHECK_KIT)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQCHECK_KIT)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQCHECK_KIT)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQCHECK_KIT)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one below.
EQCHECK_SLICE_NET ?= build/ormara_slice/flow/placed.v
EQCHECK_SLICE_ST  ?= $(dir $(SLICE_NETLIST))stages
EQCHECK_SLICE_RTL ?= $(call synth_design_files,designs/ormara_slice.json)
EQCHECK_SLICE_JOB  = $(foreach lib,$(EQCHECK_LIBS) $(addprefix in/,$(notdir $(SRAM_VIEWS))),'$(lib)')

.PHONY: equivalence-slice
equivalence-slice: $(SRAM_VIEWS)
	@set -e; \
	test -f $(EQCHECK_SLICE_NET) || { echo "eqcheck: no placed netlist $(EQCHECK_SLICE_NET)"; exit 1; }; \
	work=$$(realpath -m build)/ormara_slice/flow/eqcheck; \
	rm -rf $$work; mkdir -p $$work/in; \
	cp $(SRAM_VIEWS) $$work/in/; \
	cp -r $(EQCHECK_SLICE_ST) $$work/in/st; \
	gatesyn ref --top ormara_slice --ignore-assertions --remove-port scan_out \
	  $(addprefix --lib ,$(EQCHECK_LIBS) $(SRAM_VIEWS)) -o $$work/in/ref.v \
	  $(EQCHECK_SLICE_RTL) > $$work/ref.log 2>&1; \
	sed -e '/^module ormara_slice/,/);/s/ scan_out,//' -e '/^module ormara_slice/,/);/s/^ *scan_out,$$//' \
	  -e 's/^ *output \[1:0\] scan_out;/ wire [1:0] scan_out;/' $(EQCHECK_SLICE_NET) > $$work/in/net.v; \
	! grep -q "output.*scan_out" $$work/in/net.v; \
	sed "s|@LIBERTY@|$(subst $(space),$(comma) ,$(EQCHECK_SLICE_JOB))|" tools/eqcheck_slice.yaml > $$work/job.yaml; \
	cd $$work; status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -v "diagnosis: suspect" run.log | tail -2 | cut -c1-400; exit $$status

empty :=
space := $(empty) $(empty)
comma := ,
