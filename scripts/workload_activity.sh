#!/usr/bin/env bash
# ============================================================================
# workload_activity.sh
# Workload run with the SRAM and engine probe
# ============================================================================

set -euo pipefail

out=${1:-build/workload_activity}
seed=${2:-1}
threads=${THREADS:-4}
mkdir -p "$out"

files=$(python3 -c '
import json
top = json.load(open("designs/ormara_mc.json"))
print(" ".join(top["files"] + top["bench"]["files"]))')

models="tb/models/fakeram_256x128.sv tb/models/fakeram7_64x28.sv tb/models/icg_cell.sv
        tb/models/ao22_cell.sv tb/models/inv_cell.sv"

# Build
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  --top-module ormara_mc_tb --Mdir "$out/obj" -o bench \
  --output-split-cfuncs 1000 -j "$threads" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  $models $files tests/workload_probe.sv > "$out/build.log" 2>&1

# Run
"$out/obj/bench" +test=workload +seed="$seed" +period_ns=1.25 > "$out/workload.log"
grep -q '^BENCH PASS' "$out/workload.log"
grep '^FIGURE' "$out/workload.log"
