# ============================================================================
# census.mk
# Buffer and hold-cell census of the routed top
# ============================================================================

PYTHON  ?= python3
NETLIST ?= build/ormara_mc/final/ormara_mc.v
OUT     ?= build/census

.PHONY: buffer-census
buffer-census:
	mkdir -p $(OUT)
	rm -f $(OUT)/buffer_census.txt $(OUT)/buffer_census.csv $(OUT)/buffer_census.rst
	$(PYTHON) scripts/buffer_census.py $(NETLIST) --drivers 10 \
	  --csv $(OUT)/buffer_census.csv --rst $(OUT)/buffer_census.rst > $(OUT)/buffer_census.txt
	cat $(OUT)/buffer_census.txt
