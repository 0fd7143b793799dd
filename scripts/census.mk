# ============================================================================
# census.mk
# Buffer and hold-cell census of the routed top
# ============================================================================

PYTHON  ?= python3
CENSUS_NETLIST ?= build/ormara_mc/final/ormara_mc.v
CENSUS_OUT     ?= build/census

.PHONY: buffer-census
buffer-census:
	mkdir -p $(CENSUS_OUT)
	rm -f $(CENSUS_OUT)/buffer_census.txt $(CENSUS_OUT)/buffer_census.csv $(CENSUS_OUT)/buffer_census.rst
	$(PYTHON) scripts/buffer_census.py $(CENSUS_NETLIST) --drivers 10 \
	  --csv $(CENSUS_OUT)/buffer_census.csv --rst $(CENSUS_OUT)/buffer_census.rst > $(CENSUS_OUT)/buffer_census.txt
	cat $(CENSUS_OUT)/buffer_census.txt
