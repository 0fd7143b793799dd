# ============================================================================
# lock_record_proof.mk
# Lock record property proof behind slice mutant 97
# ============================================================================

# Standalone: make -f tests/lock_record_proof.mk lock-record-proof lock-record-control

LOCK_PROOF_DIR     ?= build/lock_record_proof
LOCK_PROOF_TIMEOUT ?= 1800

LOCK_PROOF_SBY   = tests/lock_record_proof/lock_record.sby
LOCK_PROOF_WORK  = $(abspath $(LOCK_PROOF_DIR))
# The scratch copy's place is fixed by the job file
LOCK_SCRATCH_RTL = build/lock_record_proof/scratch/slice_scheduler.sv

.PHONY: lock-record-proof lock-record-control lock-record-reach lock-record-pdr

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Only PASS counts. Any other status, a time-out included, fails the target.
lock-record-proof:
	mkdir -p $(LOCK_PROOF_WORK)
	cd $(dir $(LOCK_PROOF_SBY)) && TMPDIR=/tmp timeout $(LOCK_PROOF_TIMEOUT) \
	  sby -f -d $(LOCK_PROOF_WORK)/prove $(notdir $(LOCK_PROOF_SBY)) prove
	grep -q '^PASS' $(LOCK_PROOF_WORK)/prove/status

# PDR on the property alone, without the strengthening invariants
lock-record-pdr:
	mkdir -p $(LOCK_PROOF_WORK)
	cd $(dir $(LOCK_PROOF_SBY)) && TMPDIR=/tmp timeout $(LOCK_PROOF_TIMEOUT) \
	  sby -f -d $(LOCK_PROOF_WORK)/pdr $(notdir $(LOCK_PROOF_SBY)) pdr
	grep -q '^PASS' $(LOCK_PROOF_WORK)/pdr/status

# ----------------------------------------------------------------------------
# Control
# ----------------------------------------------------------------------------

# A scratch scheduler that lets a request overtake a pending record write.
# The same flow must fail on it: the induction must not pass, and the search
# from reset must end in a trace that breaks lock_ok_held.
$(LOCK_SCRATCH_RTL): rtl/slice/slice_scheduler.sv
	mkdir -p $(dir $@)
	sed 's/end else if (write_pending) begin/end else if (write_pending \&\& !request_ready) begin/' $< > $@
	! cmp -s $< $@

lock-record-control: $(LOCK_SCRATCH_RTL)
	cd $(dir $(LOCK_PROOF_SBY)) && TMPDIR=/tmp timeout $(LOCK_PROOF_TIMEOUT) \
	  sby -f -d $(LOCK_PROOF_WORK)/bug $(notdir $(LOCK_PROOF_SBY)) bug; test $$? -eq 4 -o $$? -eq 2
	grep -Eq '^(FAIL|UNKNOWN)' $(LOCK_PROOF_WORK)/bug/status
	grep -q 'failed assertion' $(LOCK_PROOF_WORK)/bug/logfile.txt
	cd $(dir $(LOCK_PROOF_SBY)) && TMPDIR=/tmp timeout $(LOCK_PROOF_TIMEOUT) \
	  sby -f -d $(LOCK_PROOF_WORK)/bug_trace $(notdir $(LOCK_PROOF_SBY)) bug_trace; test $$? -eq 2
	grep -q '^FAIL' $(LOCK_PROOF_WORK)/bug_trace/status
	grep -q 'lock_ok_held' $(LOCK_PROOF_WORK)/bug_trace/logfile.txt

# The miss decision with a valid victim must be reached from reset, through
# the post-reset clear, so the property is seen to be checked in live states
lock-record-reach:
	mkdir -p $(LOCK_PROOF_WORK)
	cd $(dir $(LOCK_PROOF_SBY)) && TMPDIR=/tmp timeout $(LOCK_PROOF_TIMEOUT) \
	  sby -f -d $(LOCK_PROOF_WORK)/reach $(notdir $(LOCK_PROOF_SBY)) reach; test $$? -eq 2
	grep -q '^FAIL' $(LOCK_PROOF_WORK)/reach/status
	grep -q 'decide_reached' $(LOCK_PROOF_WORK)/reach/logfile.txt
