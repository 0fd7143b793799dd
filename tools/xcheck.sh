#!/bin/bash
# ============================================================================
# xcheck.sh
# Four-state reset check of the control outputs
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/xcheck
mkdir -p "$work"
cd "$root"

# Kit cells instantiated in the RTL, as run-time copies under the library's
# LVT names; the platform ships behavioural models for RVT only
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$cells/asap7sc7p5t_$file.v"
done > "$work/kit_cells_lvt.v"

# Design files, macro models, then the bench
python3 -c 'import json; print("\n".join(json.load(open("designs/ormara_mc.json"))["files"]))' > "$work/files.f"
ls tb/models/*.sv >> "$work/files.f"
echo "$work/kit_cells_lvt.v" >> "$work/files.f"
echo "tb/xcheck_tb.sv" >> "$work/files.f"

status=0
poppy sim -f "$work/files.f" --top ormara_mc_xcheck_tb --threads 1 "$@" > "$work/xcheck.log" 2>&1 || status=$?
grep -v "warning" "$work/xcheck.log" | tail -20

if [ "$status" -ne 0 ] || ! grep -q "^XCHECK PASS" "$work/xcheck.log"; then
  echo "xcheck: FAIL (simulator exit $status, log $work/xcheck.log)"
  exit 1
fi
echo "xcheck: PASS"
