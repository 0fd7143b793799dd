# ============================================================================
# ormara_slice.toml
# Sign-off configuration of the slice partition
# ============================================================================

include = "signoff/ormara_slice.limits.toml"
design  = "designs/ormara_slice.json"

[files]
synth = "build/ormara_slice/synth/ormara_slice.v"
def   = "build/ormara_slice/final/ormara_slice.def"
gds   = "build/ormara_slice/final/ormara_slice.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ormara_slice_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/ormara_slice_scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port is a register at the spine or a side strip of the top, and one
# share of the period serves most of them (derived in ormara_slice.sdc)
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 36.0]
output_pct = [0.0, 36.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10

# Fills and write responses are registered at the pins, so the top takes
# the larger share of the period for their broadcast
[[timing.port]]
name      = ["mem_fill_*", "mem_bresp_*"]
input_pct = [0.0, 70.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
lib   = "build/sram_views/fakeram_256x128.lib"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
lib   = "build/sram_views/fakeram7_64x28.lib"
model = ["tb/models/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Power is read over the workload run's virus window, the 4,000 cycles that
# the bench prints, so that reset, warm-up and drain don't dilute the load
[power]
from_ns = "workload_window_start_ns"
to_ns   = "workload_window_end_ns"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, and the RTL ties the scan outputs low"

