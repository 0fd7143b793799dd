#!/bin/bash
# ============================================================================
# flat_scenes.sh
# One flat timing session per corner and mode
# ============================================================================

# Usage: flat_scenes.sh SCRIPT WORK TIMER [OPTION...]
# The corner's parasitics come from FLAT_TOP_SPEF_SLOW, FLAT_SLICE_SPEF_SLOW
# and the same for FAST; the netlists and SRAM views from the variables
# that flat_read.tcl reads.

set -u

script=$1
work=$2
shift 2
name=$(basename "$script" .tcl)
mkdir -p "$work"
export FLAT_REPORT_DIR=${FLAT_REPORT_DIR:-$work}

failed=0
for corner in slow fast; do
  upper=$(echo "$corner" | tr a-z A-Z)
  top_spef_name=FLAT_TOP_SPEF_$upper
  slice_spef_name=FLAT_SLICE_SPEF_$upper
  for mode in func scan_shift; do
    log=$work/${name}_${corner}_$mode.log
    FLAT_CORNER=$corner FLAT_MODE=$mode \
      FLAT_TOP_SPEF=${!top_spef_name:-} FLAT_SLICE_SPEF=${!slice_spef_name:-} \
      "$@" -no_init -exit "$script" > "$log" 2>&1
    status=$?

    # A session passes only with exit 0 and its own PASS line
    grep -E "^[a-z ]+: ${corner}_$mode " "$log"
    if [ $status -ne 0 ] || ! grep -q -E "^[a-z ]+: ${corner}_$mode PASS$" "$log"; then
      grep -E "^Error|^\[ERROR" "$log" | head -3
      echo "$name: ${corner}_$mode FAIL (exit $status, log $log)"
      failed=$((failed + 1))
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "$name: FAIL in $failed of 4 scenes"
  exit 1
fi
echo "$name: PASS in 4 scenes"
