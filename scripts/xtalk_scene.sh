#!/bin/bash
# ============================================================================
# xtalk_scene.sh
# Nominal, bound and window views of one crosstalk scene
# ============================================================================

# Usage: xtalk_scene.sh LEVEL CORNER MODE WORK PYTHON TIMER [OPTION...]
# The level's netlists, parasitics and views come from the variables that
# xtalk_read.tcl and flat_read.tcl read; XTALK_*_SPEF_SLOW and _FAST name
# the corner's files.

set -u

level=$1
corner=$2
mode=$3
work=$4
python=$5
shift 5
scene=${level}_${corner}_$mode
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$work"

upper=$(echo "$corner" | tr a-z A-Z)
top_spef_name=XTALK_TOP_SPEF_$upper
slice_spef_name=XTALK_SLICE_SPEF_$upper
slice_lib_name=XTALK_SLICE_LIB_$upper
export XTALK_LEVEL=$level XTALK_CORNER=$corner XTALK_MODE=$mode XTALK_WORK=$work
export XTALK_TOP_SPEF=${!top_spef_name:-} XTALK_SLICE_SPEF=${!slice_spef_name:-}
export XTALK_SLICE_LIB=${!slice_lib_name:-}
export FLAT_TOP_SPEF=$XTALK_TOP_SPEF FLAT_SLICE_SPEF=$XTALK_SLICE_SPEF

fail() {
  echo "xtalk timing: $scene FAIL ($1)"
  exit 1
}

# Timer session of one view
session() {
  local view=$1
  XTALK_VIEW=$view "${timer[@]}" -no_init -exit "$here/xtalk_timing.tcl" > "$work/$view.log" 2>&1
  local status=$?
  grep -E "^xtalk timing: $scene $view " "$work/$view.log" | grep -v DONE
  if [ $status -ne 0 ] || ! grep -q -E "^xtalk timing: $scene $view DONE$" "$work/$view.log"; then
    grep -E "^Error|^\[ERROR" "$work/$view.log" | head -3
    fail "$view session, exit $status, log $work/$view.log"
  fi
}

timer=("$@")
rm -f "$work/reference.tcl"
session nominal
session converted
"$python" "$here/xtalk_windows.py" --check-ports "$work/pins_nominal.tsv" "$work/pins_converted.tsv" "$work/corrections.tsv" \
  || fail "port budgets on the nominal reference time"
session bound

# Files of the level, each with the label that the window view reads
case $level in
  slice) files=(--spef slice "$XTALK_SLICE_SPEF") ;;
  top)   files=(--spef top "$XTALK_TOP_SPEF") ;;
  flat)
    files=(--spef top "$XTALK_TOP_SPEF")
    for index in 0 1 2 3 4 5 6 7; do
      files+=(--spef "u_slice$index" "$XTALK_SLICE_SPEF")
    done
    ;;
esac
"$python" "$here/xtalk_windows.py" --pins "$work/pins_bound.tsv" "${files[@]}" \
  --out "$work/refined" --stats "$work/couplings.tsv" --jobs "${XTALK_JOBS:-4}" || fail "window files"
session window

# The refined files are large and rebuilt from the pin table when needed
[ "${XTALK_KEEP_REFINED:-0}" = 1 ] || rm -rf "$work/refined"
echo "xtalk timing: $scene DONE"
