# ============================================================================
# activity.mk
# Workload run with the SRAM and engine probe in Poppy
# ============================================================================

ACTIVITY_WORK ?= $(CURDIR)/build/workload_activity
ACTIVITY_SEED ?= 1

# The probe reaches inside the design, which the sign-off's bench may not,
# so it runs beside the bench with the same files and the workload run
.PHONY: workload-activity
workload-activity:
	@mkdir -p $(ACTIVITY_WORK)
	@python3 -c 'import json; top = json.load(open("designs/ormara_mc.json")); \
	  print("\n".join(["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_64x28.sv", "tb/models/icg_cell.sv", \
	  "tb/models/ao22_cell.sv", "tb/models/inv_cell.sv"] + top["files"] + top["bench"]["files"] + \
	  ["tests/workload_probe.sv"]))' > $(ACTIVITY_WORK)/files.f
	poppy sim -f $(ACTIVITY_WORK)/files.f --top ormara_mc_tb --seed $(ACTIVITY_SEED) --threads 4 \
	  +test=workload +seed=$(ACTIVITY_SEED) +period_ns=1.25 > $(ACTIVITY_WORK)/workload.log 2>&1 \
	  || { tail -20 $(ACTIVITY_WORK)/workload.log; exit 1; }
	@grep -q '^BENCH PASS' $(ACTIVITY_WORK)/workload.log || { echo "workload-activity: FAIL"; exit 1; }
	@grep '^FIGURE' $(ACTIVITY_WORK)/workload.log
