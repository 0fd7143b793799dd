# ============================================================================
# ormara_mc.toml
# Sign-off configuration of the top level
# ============================================================================

include  = "signoff/ormara_mc.limits.toml"
design   = "designs/ormara_mc.json"
patience = 4

# Views of the hardened slice. An early run before the slice is routed
# points them at the abstract of its placed layout with -D.
[vars]
slice_lef     = "build/ormara_slice/final/ormara_slice.lef"
slice_slow    = "build/ormara_slice/final/ormara_slice_slow.lib"
slice_typical = "build/ormara_slice/final/ormara_slice_typical.lib"
slice_fast    = "build/ormara_slice/final/ormara_slice_fast.lib"

[files]
synth = "build/ormara_mc/synth/ormara_mc.v"
def   = "build/ormara_mc/final/ormara_mc.def"
gds   = "build/ormara_mc/final/ormara_mc.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ormara_mc_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/ormara_mc_scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Clocks and port budgets
# ----------------------------------------------------------------------------

# The ring clock takes the core clock's uncertainty
[[timing.clock]]
name           = ["ring_clk"]
uncertainty_ns = [0.008, 0.038]

# The tester has 40% of the period each way on the scan pins
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# In scan shift the functional ports keep their functional budgets, and
# none is below the AXI4 figure
[[timing.port]]
name      = ["*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# ----------------------------------------------------------------------------
# Hardened slice and its macros
# ----------------------------------------------------------------------------

[[macro]]
name = "ormara_slice"
lef  = "$slice_lef"
gds  = "build/ormara_slice/final/ormara_slice.gds"

[macro.lib]
slow    = "$slice_slow"
typical = "$slice_typical"
fast    = "$slice_fast"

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

# VDD and VSS bumps alternate on a 50 um grid from (25, 25) um, at every
# site whose 16 um pad lies inside the die. Each bump feeds the M9 straps
# of its net whose centre lines run under its pad, over the pad's whole
# length as ten feed points 1.6 um apart. Each slice counts its own
# sign-off run's power.
[power]
# begin bump sources
# Written by scripts/bump_sources.py from the top's DEF (make bump-sources)
sources.VDD = [["M9", 27.500, 17.800], ["M9", 27.500, 19.400], ["M9", 27.500, 21.000], ["M9", 27.500, 22.600], ["M9", 27.500, 24.200], ["M9", 27.500, 25.800], ["M9", 27.500, 27.400], ["M9", 27.500, 29.000], ["M9", 27.500, 30.600], ["M9", 27.500, 32.200], ["M9", 17.500, 17.800], ["M9", 17.500, 19.400], ["M9", 17.500, 21.000], ["M9", 17.500, 22.600], ["M9", 17.500, 24.200], ["M9", 17.500, 25.800], ["M9", 17.500, 27.400], ["M9", 17.500, 29.000], ["M9", 17.500, 30.600], ["M9", 17.500, 32.200], ["M9", 27.500, 117.800], ["M9", 27.500, 119.400], ["M9", 27.500, 121.000], ["M9", 27.500, 122.600], ["M9", 27.500, 124.200], ["M9", 27.500, 125.800], ["M9", 27.500, 127.400], ["M9", 27.500, 129.000], ["M9", 27.500, 130.600], ["M9", 27.500, 132.200], ["M9", 17.500, 117.800], ["M9", 17.500, 119.400], ["M9", 17.500, 121.000], ["M9", 17.500, 122.600], ["M9", 17.500, 124.200], ["M9", 17.500, 125.800], ["M9", 17.500, 127.400], ["M9", 17.500, 129.000], ["M9", 17.500, 130.600], ["M9", 17.500, 132.200], ["M9", 27.500, 217.800], ["M9", 27.500, 219.400], ["M9", 27.500, 221.000], ["M9", 27.500, 222.600], ["M9", 27.500, 224.200], ["M9", 27.500, 225.800], ["M9", 27.500, 227.400], ["M9", 27.500, 229.000], ["M9", 27.500, 230.600], ["M9", 27.500, 232.200], ["M9", 17.500, 217.800], ["M9", 17.500, 219.400], ["M9", 17.500, 221.000], ["M9", 17.500, 222.600], ["M9", 17.500, 224.200], ["M9", 17.500, 225.800], ["M9", 17.500, 227.400], ["M9", 17.500, 229.000], ["M9", 17.500, 230.600], ["M9", 17.500, 232.200], ["M9", 77.500, 67.800], ["M9", 77.500, 69.400], ["M9", 77.500, 71.000], ["M9", 77.500, 72.600], ["M9", 77.500, 74.200], ["M9", 77.500, 75.800], ["M9", 77.500, 77.400], ["M9", 77.500, 79.000], ["M9", 77.500, 80.600], ["M9", 77.500, 82.200], ["M9", 67.500, 67.800], ["M9", 67.500, 69.400], ["M9", 67.500, 71.000], ["M9", 67.500, 72.600], ["M9", 67.500, 74.200], ["M9", 67.500, 75.800], ["M9", 67.500, 77.400], ["M9", 67.500, 79.000], ["M9", 67.500, 80.600], ["M9", 67.500, 82.200], ["M9", 77.500, 167.800], ["M9", 77.500, 169.400], ["M9", 77.500, 171.000], ["M9", 77.500, 172.600], ["M9", 77.500, 174.200], ["M9", 77.500, 175.800], ["M9", 77.500, 177.400], ["M9", 77.500, 179.000], ["M9", 77.500, 180.600], ["M9", 77.500, 182.200], ["M9", 67.500, 167.800], ["M9", 67.500, 169.400], ["M9", 67.500, 171.000], ["M9", 67.500, 172.600], ["M9", 67.500, 174.200], ["M9", 67.500, 175.800], ["M9", 67.500, 177.400], ["M9", 67.500, 179.000], ["M9", 67.500, 180.600], ["M9", 67.500, 182.200], ["M9", 77.500, 267.800], ["M9", 77.500, 269.400], ["M9", 77.500, 271.000], ["M9", 77.500, 272.600], ["M9", 77.500, 274.200], ["M9", 77.500, 275.800], ["M9", 77.500, 277.400], ["M9", 77.500, 279.000], ["M9", 77.500, 280.600], ["M9", 77.500, 282.200], ["M9", 67.500, 267.800], ["M9", 67.500, 269.400], ["M9", 67.500, 271.000], ["M9", 67.500, 272.600], ["M9", 67.500, 274.200], ["M9", 67.500, 275.800], ["M9", 67.500, 277.400], ["M9", 67.500, 279.000], ["M9", 67.500, 280.600], ["M9", 67.500, 282.200], ["M9", 127.500, 17.800], ["M9", 127.500, 19.400], ["M9", 127.500, 21.000], ["M9", 127.500, 22.600], ["M9", 127.500, 24.200], ["M9", 127.500, 25.800], ["M9", 127.500, 27.400], ["M9", 127.500, 29.000], ["M9", 127.500, 30.600], ["M9", 127.500, 32.200], ["M9", 117.500, 17.800], ["M9", 117.500, 19.400], ["M9", 117.500, 21.000], ["M9", 117.500, 22.600], ["M9", 117.500, 24.200], ["M9", 117.500, 25.800], ["M9", 117.500, 27.400], ["M9", 117.500, 29.000], ["M9", 117.500, 30.600], ["M9", 117.500, 32.200], ["M9", 127.500, 117.800], ["M9", 127.500, 119.400], ["M9", 127.500, 121.000], ["M9", 127.500, 122.600], ["M9", 127.500, 124.200], ["M9", 127.500, 125.800], ["M9", 127.500, 127.400], ["M9", 127.500, 129.000], ["M9", 127.500, 130.600], ["M9", 127.500, 132.200], ["M9", 117.500, 117.800], ["M9", 117.500, 119.400], ["M9", 117.500, 121.000], ["M9", 117.500, 122.600], ["M9", 117.500, 124.200], ["M9", 117.500, 125.800], ["M9", 117.500, 127.400], ["M9", 117.500, 129.000], ["M9", 117.500, 130.600], ["M9", 117.500, 132.200], ["M9", 127.500, 217.800], ["M9", 127.500, 219.400], ["M9", 127.500, 221.000], ["M9", 127.500, 222.600], ["M9", 127.500, 224.200], ["M9", 127.500, 225.800], ["M9", 127.500, 227.400], ["M9", 127.500, 229.000], ["M9", 127.500, 230.600], ["M9", 127.500, 232.200], ["M9", 117.500, 217.800], ["M9", 117.500, 219.400], ["M9", 117.500, 221.000], ["M9", 117.500, 222.600], ["M9", 117.500, 224.200], ["M9", 117.500, 225.800], ["M9", 117.500, 227.400], ["M9", 117.500, 229.000], ["M9", 117.500, 230.600], ["M9", 117.500, 232.200], ["M9", 177.500, 67.800], ["M9", 177.500, 69.400], ["M9", 177.500, 71.000], ["M9", 177.500, 72.600], ["M9", 177.500, 74.200], ["M9", 177.500, 75.800], ["M9", 177.500, 77.400], ["M9", 177.500, 79.000], ["M9", 177.500, 80.600], ["M9", 177.500, 82.200], ["M9", 167.500, 67.800], ["M9", 167.500, 69.400], ["M9", 167.500, 71.000], ["M9", 167.500, 72.600], ["M9", 167.500, 74.200], ["M9", 167.500, 75.800], ["M9", 167.500, 77.400], ["M9", 167.500, 79.000], ["M9", 167.500, 80.600], ["M9", 167.500, 82.200], ["M9", 177.500, 167.800], ["M9", 177.500, 169.400], ["M9", 177.500, 171.000], ["M9", 177.500, 172.600], ["M9", 177.500, 174.200], ["M9", 177.500, 175.800], ["M9", 177.500, 177.400], ["M9", 177.500, 179.000], ["M9", 177.500, 180.600], ["M9", 177.500, 182.200], ["M9", 167.500, 167.800], ["M9", 167.500, 169.400], ["M9", 167.500, 171.000], ["M9", 167.500, 172.600], ["M9", 167.500, 174.200], ["M9", 167.500, 175.800], ["M9", 167.500, 177.400], ["M9", 167.500, 179.000], ["M9", 167.500, 180.600], ["M9", 167.500, 182.200], ["M9", 177.500, 267.800], ["M9", 177.500, 269.400], ["M9", 177.500, 271.000], ["M9", 177.500, 272.600], ["M9", 177.500, 274.200], ["M9", 177.500, 275.800], ["M9", 177.500, 277.400], ["M9", 177.500, 279.000], ["M9", 177.500, 280.600], ["M9", 177.500, 282.200], ["M9", 167.500, 267.800], ["M9", 167.500, 269.400], ["M9", 167.500, 271.000], ["M9", 167.500, 272.600], ["M9", 167.500, 274.200], ["M9", 167.500, 275.800], ["M9", 167.500, 277.400], ["M9", 167.500, 279.000], ["M9", 167.500, 280.600], ["M9", 167.500, 282.200], ["M9", 227.500, 17.800], ["M9", 227.500, 19.400], ["M9", 227.500, 21.000], ["M9", 227.500, 22.600], ["M9", 227.500, 24.200], ["M9", 227.500, 25.800], ["M9", 227.500, 27.400], ["M9", 227.500, 29.000], ["M9", 227.500, 30.600], ["M9", 227.500, 32.200], ["M9", 217.500, 17.800], ["M9", 217.500, 19.400], ["M9", 217.500, 21.000], ["M9", 217.500, 22.600], ["M9", 217.500, 24.200], ["M9", 217.500, 25.800], ["M9", 217.500, 27.400], ["M9", 217.500, 29.000], ["M9", 217.500, 30.600], ["M9", 217.500, 32.200], ["M9", 227.500, 117.800], ["M9", 227.500, 119.400], ["M9", 227.500, 121.000], ["M9", 227.500, 122.600], ["M9", 227.500, 124.200], ["M9", 227.500, 125.800], ["M9", 227.500, 127.400], ["M9", 227.500, 129.000], ["M9", 227.500, 130.600], ["M9", 227.500, 132.200], ["M9", 217.500, 117.800], ["M9", 217.500, 119.400], ["M9", 217.500, 121.000], ["M9", 217.500, 122.600], ["M9", 217.500, 124.200], ["M9", 217.500, 125.800], ["M9", 217.500, 127.400], ["M9", 217.500, 129.000], ["M9", 217.500, 130.600], ["M9", 217.500, 132.200], ["M9", 227.500, 217.800], ["M9", 227.500, 219.400], ["M9", 227.500, 221.000], ["M9", 227.500, 222.600], ["M9", 227.500, 224.200], ["M9", 227.500, 225.800], ["M9", 227.500, 227.400], ["M9", 227.500, 229.000], ["M9", 227.500, 230.600], ["M9", 227.500, 232.200], ["M9", 217.500, 217.800], ["M9", 217.500, 219.400], ["M9", 217.500, 221.000], ["M9", 217.500, 222.600], ["M9", 217.500, 224.200], ["M9", 217.500, 225.800], ["M9", 217.500, 227.400], ["M9", 217.500, 229.000], ["M9", 217.500, 230.600], ["M9", 217.500, 232.200], ["M9", 277.500, 67.800], ["M9", 277.500, 69.400], ["M9", 277.500, 71.000], ["M9", 277.500, 72.600], ["M9", 277.500, 74.200], ["M9", 277.500, 75.800], ["M9", 277.500, 77.400], ["M9", 277.500, 79.000], ["M9", 277.500, 80.600], ["M9", 277.500, 82.200], ["M9", 267.500, 67.800], ["M9", 267.500, 69.400], ["M9", 267.500, 71.000], ["M9", 267.500, 72.600], ["M9", 267.500, 74.200], ["M9", 267.500, 75.800], ["M9", 267.500, 77.400], ["M9", 267.500, 79.000], ["M9", 267.500, 80.600], ["M9", 267.500, 82.200], ["M9", 277.500, 167.800], ["M9", 277.500, 169.400], ["M9", 277.500, 171.000], ["M9", 277.500, 172.600], ["M9", 277.500, 174.200], ["M9", 277.500, 175.800], ["M9", 277.500, 177.400], ["M9", 277.500, 179.000], ["M9", 277.500, 180.600], ["M9", 277.500, 182.200], ["M9", 267.500, 167.800], ["M9", 267.500, 169.400], ["M9", 267.500, 171.000], ["M9", 267.500, 172.600], ["M9", 267.500, 174.200], ["M9", 267.500, 175.800], ["M9", 267.500, 177.400], ["M9", 267.500, 179.000], ["M9", 267.500, 180.600], ["M9", 267.500, 182.200], ["M9", 277.500, 267.800], ["M9", 277.500, 269.400], ["M9", 277.500, 271.000], ["M9", 277.500, 272.600], ["M9", 277.500, 274.200], ["M9", 277.500, 275.800], ["M9", 277.500, 277.400], ["M9", 277.500, 279.000], ["M9", 277.500, 280.600], ["M9", 277.500, 282.200], ["M9", 267.500, 267.800], ["M9", 267.500, 269.400], ["M9", 267.500, 271.000], ["M9", 267.500, 272.600], ["M9", 267.500, 274.200], ["M9", 267.500, 275.800], ["M9", 267.500, 277.400], ["M9", 267.500, 279.000], ["M9", 267.500, 280.600], ["M9", 267.500, 282.200], ["M9", 327.500, 17.800], ["M9", 327.500, 19.400], ["M9", 327.500, 21.000], ["M9", 327.500, 22.600], ["M9", 327.500, 24.200], ["M9", 327.500, 25.800], ["M9", 327.500, 27.400], ["M9", 327.500, 29.000], ["M9", 327.500, 30.600], ["M9", 327.500, 32.200], ["M9", 317.500, 17.800], ["M9", 317.500, 19.400], ["M9", 317.500, 21.000], ["M9", 317.500, 22.600], ["M9", 317.500, 24.200], ["M9", 317.500, 25.800], ["M9", 317.500, 27.400], ["M9", 317.500, 29.000], ["M9", 317.500, 30.600], ["M9", 317.500, 32.200], ["M9", 327.500, 117.800], ["M9", 327.500, 119.400], ["M9", 327.500, 121.000], ["M9", 327.500, 122.600], ["M9", 327.500, 124.200], ["M9", 327.500, 125.800], ["M9", 327.500, 127.400], ["M9", 327.500, 129.000], ["M9", 327.500, 130.600], ["M9", 327.500, 132.200], ["M9", 317.500, 117.800], ["M9", 317.500, 119.400], ["M9", 317.500, 121.000], ["M9", 317.500, 122.600], ["M9", 317.500, 124.200], ["M9", 317.500, 125.800], ["M9", 317.500, 127.400], ["M9", 317.500, 129.000], ["M9", 317.500, 130.600], ["M9", 317.500, 132.200], ["M9", 327.500, 217.800], ["M9", 327.500, 219.400], ["M9", 327.500, 221.000], ["M9", 327.500, 222.600], ["M9", 327.500, 224.200], ["M9", 327.500, 225.800], ["M9", 327.500, 227.400], ["M9", 327.500, 229.000], ["M9", 327.500, 230.600], ["M9", 327.500, 232.200], ["M9", 317.500, 217.800], ["M9", 317.500, 219.400], ["M9", 317.500, 221.000], ["M9", 317.500, 222.600], ["M9", 317.500, 224.200], ["M9", 317.500, 225.800], ["M9", 317.500, 227.400], ["M9", 317.500, 229.000], ["M9", 317.500, 230.600], ["M9", 317.500, 232.200], ["M9", 377.500, 67.800], ["M9", 377.500, 69.400], ["M9", 377.500, 71.000], ["M9", 377.500, 72.600], ["M9", 377.500, 74.200], ["M9", 377.500, 75.800], ["M9", 377.500, 77.400], ["M9", 377.500, 79.000], ["M9", 377.500, 80.600], ["M9", 377.500, 82.200], ["M9", 367.500, 67.800], ["M9", 367.500, 69.400], ["M9", 367.500, 71.000], ["M9", 367.500, 72.600], ["M9", 367.500, 74.200], ["M9", 367.500, 75.800], ["M9", 367.500, 77.400], ["M9", 367.500, 79.000], ["M9", 367.500, 80.600], ["M9", 367.500, 82.200], ["M9", 377.500, 167.800], ["M9", 377.500, 169.400], ["M9", 377.500, 171.000], ["M9", 377.500, 172.600], ["M9", 377.500, 174.200], ["M9", 377.500, 175.800], ["M9", 377.500, 177.400], ["M9", 377.500, 179.000], ["M9", 377.500, 180.600], ["M9", 377.500, 182.200], ["M9", 367.500, 167.800], ["M9", 367.500, 169.400], ["M9", 367.500, 171.000], ["M9", 367.500, 172.600], ["M9", 367.500, 174.200], ["M9", 367.500, 175.800], ["M9", 367.500, 177.400], ["M9", 367.500, 179.000], ["M9", 367.500, 180.600], ["M9", 367.500, 182.200], ["M9", 377.500, 267.800], ["M9", 377.500, 269.400], ["M9", 377.500, 271.000], ["M9", 377.500, 272.600], ["M9", 377.500, 274.200], ["M9", 377.500, 275.800], ["M9", 377.500, 277.400], ["M9", 377.500, 279.000], ["M9", 377.500, 280.600], ["M9", 377.500, 282.200], ["M9", 367.500, 267.800], ["M9", 367.500, 269.400], ["M9", 367.500, 271.000], ["M9", 367.500, 272.600], ["M9", 367.500, 274.200], ["M9", 367.500, 275.800], ["M9", 367.500, 277.400], ["M9", 367.500, 279.000], ["M9", 367.500, 280.600], ["M9", 367.500, 282.200], ["M9", 427.500, 17.800], ["M9", 427.500, 19.400], ["M9", 427.500, 21.000], ["M9", 427.500, 22.600], ["M9", 427.500, 24.200], ["M9", 427.500, 25.800], ["M9", 427.500, 27.400], ["M9", 427.500, 29.000], ["M9", 427.500, 30.600], ["M9", 427.500, 32.200], ["M9", 417.500, 17.800], ["M9", 417.500, 19.400], ["M9", 417.500, 21.000], ["M9", 417.500, 22.600], ["M9", 417.500, 24.200], ["M9", 417.500, 25.800], ["M9", 417.500, 27.400], ["M9", 417.500, 29.000], ["M9", 417.500, 30.600], ["M9", 417.500, 32.200], ["M9", 427.500, 117.800], ["M9", 427.500, 119.400], ["M9", 427.500, 121.000], ["M9", 427.500, 122.600], ["M9", 427.500, 124.200], ["M9", 427.500, 125.800], ["M9", 427.500, 127.400], ["M9", 427.500, 129.000], ["M9", 427.500, 130.600], ["M9", 427.500, 132.200], ["M9", 417.500, 117.800], ["M9", 417.500, 119.400], ["M9", 417.500, 121.000], ["M9", 417.500, 122.600], ["M9", 417.500, 124.200], ["M9", 417.500, 125.800], ["M9", 417.500, 127.400], ["M9", 417.500, 129.000], ["M9", 417.500, 130.600], ["M9", 417.500, 132.200], ["M9", 427.500, 217.800], ["M9", 427.500, 219.400], ["M9", 427.500, 221.000], ["M9", 427.500, 222.600], ["M9", 427.500, 224.200], ["M9", 427.500, 225.800], ["M9", 427.500, 227.400], ["M9", 427.500, 229.000], ["M9", 427.500, 230.600], ["M9", 427.500, 232.200], ["M9", 417.500, 217.800], ["M9", 417.500, 219.400], ["M9", 417.500, 221.000], ["M9", 417.500, 222.600], ["M9", 417.500, 224.200], ["M9", 417.500, 225.800], ["M9", 417.500, 227.400], ["M9", 417.500, 229.000], ["M9", 417.500, 230.600], ["M9", 417.500, 232.200], ["M9", 477.500, 67.800], ["M9", 477.500, 69.400], ["M9", 477.500, 71.000], ["M9", 477.500, 72.600], ["M9", 477.500, 74.200], ["M9", 477.500, 75.800], ["M9", 477.500, 77.400], ["M9", 477.500, 79.000], ["M9", 477.500, 80.600], ["M9", 477.500, 82.200], ["M9", 467.500, 67.800], ["M9", 467.500, 69.400], ["M9", 467.500, 71.000], ["M9", 467.500, 72.600], ["M9", 467.500, 74.200], ["M9", 467.500, 75.800], ["M9", 467.500, 77.400], ["M9", 467.500, 79.000], ["M9", 467.500, 80.600], ["M9", 467.500, 82.200], ["M9", 477.500, 167.800], ["M9", 477.500, 169.400], ["M9", 477.500, 171.000], ["M9", 477.500, 172.600], ["M9", 477.500, 174.200], ["M9", 477.500, 175.800], ["M9", 477.500, 177.400], ["M9", 477.500, 179.000], ["M9", 477.500, 180.600], ["M9", 477.500, 182.200], ["M9", 467.500, 167.800], ["M9", 467.500, 169.400], ["M9", 467.500, 171.000], ["M9", 467.500, 172.600], ["M9", 467.500, 174.200], ["M9", 467.500, 175.800], ["M9", 467.500, 177.400], ["M9", 467.500, 179.000], ["M9", 467.500, 180.600], ["M9", 467.500, 182.200], ["M9", 477.500, 267.800], ["M9", 477.500, 269.400], ["M9", 477.500, 271.000], ["M9", 477.500, 272.600], ["M9", 477.500, 274.200], ["M9", 477.500, 275.800], ["M9", 477.500, 277.400], ["M9", 477.500, 279.000], ["M9", 477.500, 280.600], ["M9", 477.500, 282.200], ["M9", 467.500, 267.800], ["M9", 467.500, 269.400], ["M9", 467.500, 271.000], ["M9", 467.500, 272.600], ["M9", 467.500, 274.200], ["M9", 467.500, 275.800], ["M9", 467.500, 277.400], ["M9", 467.500, 279.000], ["M9", 467.500, 280.600], ["M9", 467.500, 282.200], ["M9", 527.500, 17.800], ["M9", 527.500, 19.400], ["M9", 527.500, 21.000], ["M9", 527.500, 22.600], ["M9", 527.500, 24.200], ["M9", 527.500, 25.800], ["M9", 527.500, 27.400], ["M9", 527.500, 29.000], ["M9", 527.500, 30.600], ["M9", 527.500, 32.200], ["M9", 517.500, 17.800], ["M9", 517.500, 19.400], ["M9", 517.500, 21.000], ["M9", 517.500, 22.600], ["M9", 517.500, 24.200], ["M9", 517.500, 25.800], ["M9", 517.500, 27.400], ["M9", 517.500, 29.000], ["M9", 517.500, 30.600], ["M9", 517.500, 32.200], ["M9", 527.500, 117.800], ["M9", 527.500, 119.400], ["M9", 527.500, 121.000], ["M9", 527.500, 122.600], ["M9", 527.500, 124.200], ["M9", 527.500, 125.800], ["M9", 527.500, 127.400], ["M9", 527.500, 129.000], ["M9", 527.500, 130.600], ["M9", 527.500, 132.200], ["M9", 517.500, 117.800], ["M9", 517.500, 119.400], ["M9", 517.500, 121.000], ["M9", 517.500, 122.600], ["M9", 517.500, 124.200], ["M9", 517.500, 125.800], ["M9", 517.500, 127.400], ["M9", 517.500, 129.000], ["M9", 517.500, 130.600], ["M9", 517.500, 132.200], ["M9", 527.500, 217.800], ["M9", 527.500, 219.400], ["M9", 527.500, 221.000], ["M9", 527.500, 222.600], ["M9", 527.500, 224.200], ["M9", 527.500, 225.800], ["M9", 527.500, 227.400], ["M9", 527.500, 229.000], ["M9", 527.500, 230.600], ["M9", 527.500, 232.200], ["M9", 517.500, 217.800], ["M9", 517.500, 219.400], ["M9", 517.500, 221.000], ["M9", 517.500, 222.600], ["M9", 517.500, 224.200], ["M9", 517.500, 225.800], ["M9", 517.500, 227.400], ["M9", 517.500, 229.000], ["M9", 517.500, 230.600], ["M9", 517.500, 232.200], ["M9", 577.500, 67.800], ["M9", 577.500, 69.400], ["M9", 577.500, 71.000], ["M9", 577.500, 72.600], ["M9", 577.500, 74.200], ["M9", 577.500, 75.800], ["M9", 577.500, 77.400], ["M9", 577.500, 79.000], ["M9", 577.500, 80.600], ["M9", 577.500, 82.200], ["M9", 567.500, 67.800], ["M9", 567.500, 69.400], ["M9", 567.500, 71.000], ["M9", 567.500, 72.600], ["M9", 567.500, 74.200], ["M9", 567.500, 75.800], ["M9", 567.500, 77.400], ["M9", 567.500, 79.000], ["M9", 567.500, 80.600], ["M9", 567.500, 82.200], ["M9", 577.500, 167.800], ["M9", 577.500, 169.400], ["M9", 577.500, 171.000], ["M9", 577.500, 172.600], ["M9", 577.500, 174.200], ["M9", 577.500, 175.800], ["M9", 577.500, 177.400], ["M9", 577.500, 179.000], ["M9", 577.500, 180.600], ["M9", 577.500, 182.200], ["M9", 567.500, 167.800], ["M9", 567.500, 169.400], ["M9", 567.500, 171.000], ["M9", 567.500, 172.600], ["M9", 567.500, 174.200], ["M9", 567.500, 175.800], ["M9", 567.500, 177.400], ["M9", 567.500, 179.000], ["M9", 567.500, 180.600], ["M9", 567.500, 182.200], ["M9", 577.500, 267.800], ["M9", 577.500, 269.400], ["M9", 577.500, 271.000], ["M9", 577.500, 272.600], ["M9", 577.500, 274.200], ["M9", 577.500, 275.800], ["M9", 577.500, 277.400], ["M9", 577.500, 279.000], ["M9", 577.500, 280.600], ["M9", 577.500, 282.200], ["M9", 567.500, 267.800], ["M9", 567.500, 269.400], ["M9", 567.500, 271.000], ["M9", 567.500, 272.600], ["M9", 567.500, 274.200], ["M9", 567.500, 275.800], ["M9", 567.500, 277.400], ["M9", 567.500, 279.000], ["M9", 567.500, 280.600], ["M9", 567.500, 282.200]]
sources.VSS = [["M9", 32.500, 67.800], ["M9", 32.500, 69.400], ["M9", 32.500, 71.000], ["M9", 32.500, 72.600], ["M9", 32.500, 74.200], ["M9", 32.500, 75.800], ["M9", 32.500, 77.400], ["M9", 32.500, 79.000], ["M9", 32.500, 80.600], ["M9", 32.500, 82.200], ["M9", 22.500, 67.800], ["M9", 22.500, 69.400], ["M9", 22.500, 71.000], ["M9", 22.500, 72.600], ["M9", 22.500, 74.200], ["M9", 22.500, 75.800], ["M9", 22.500, 77.400], ["M9", 22.500, 79.000], ["M9", 22.500, 80.600], ["M9", 22.500, 82.200], ["M9", 32.500, 167.800], ["M9", 32.500, 169.400], ["M9", 32.500, 171.000], ["M9", 32.500, 172.600], ["M9", 32.500, 174.200], ["M9", 32.500, 175.800], ["M9", 32.500, 177.400], ["M9", 32.500, 179.000], ["M9", 32.500, 180.600], ["M9", 32.500, 182.200], ["M9", 22.500, 167.800], ["M9", 22.500, 169.400], ["M9", 22.500, 171.000], ["M9", 22.500, 172.600], ["M9", 22.500, 174.200], ["M9", 22.500, 175.800], ["M9", 22.500, 177.400], ["M9", 22.500, 179.000], ["M9", 22.500, 180.600], ["M9", 22.500, 182.200], ["M9", 32.500, 267.800], ["M9", 32.500, 269.400], ["M9", 32.500, 271.000], ["M9", 32.500, 272.600], ["M9", 32.500, 274.200], ["M9", 32.500, 275.800], ["M9", 32.500, 277.400], ["M9", 32.500, 279.000], ["M9", 32.500, 280.600], ["M9", 32.500, 282.200], ["M9", 22.500, 267.800], ["M9", 22.500, 269.400], ["M9", 22.500, 271.000], ["M9", 22.500, 272.600], ["M9", 22.500, 274.200], ["M9", 22.500, 275.800], ["M9", 22.500, 277.400], ["M9", 22.500, 279.000], ["M9", 22.500, 280.600], ["M9", 22.500, 282.200], ["M9", 82.500, 17.800], ["M9", 82.500, 19.400], ["M9", 82.500, 21.000], ["M9", 82.500, 22.600], ["M9", 82.500, 24.200], ["M9", 82.500, 25.800], ["M9", 82.500, 27.400], ["M9", 82.500, 29.000], ["M9", 82.500, 30.600], ["M9", 82.500, 32.200], ["M9", 72.500, 17.800], ["M9", 72.500, 19.400], ["M9", 72.500, 21.000], ["M9", 72.500, 22.600], ["M9", 72.500, 24.200], ["M9", 72.500, 25.800], ["M9", 72.500, 27.400], ["M9", 72.500, 29.000], ["M9", 72.500, 30.600], ["M9", 72.500, 32.200], ["M9", 82.500, 117.800], ["M9", 82.500, 119.400], ["M9", 82.500, 121.000], ["M9", 82.500, 122.600], ["M9", 82.500, 124.200], ["M9", 82.500, 125.800], ["M9", 82.500, 127.400], ["M9", 82.500, 129.000], ["M9", 82.500, 130.600], ["M9", 82.500, 132.200], ["M9", 72.500, 117.800], ["M9", 72.500, 119.400], ["M9", 72.500, 121.000], ["M9", 72.500, 122.600], ["M9", 72.500, 124.200], ["M9", 72.500, 125.800], ["M9", 72.500, 127.400], ["M9", 72.500, 129.000], ["M9", 72.500, 130.600], ["M9", 72.500, 132.200], ["M9", 82.500, 217.800], ["M9", 82.500, 219.400], ["M9", 82.500, 221.000], ["M9", 82.500, 222.600], ["M9", 82.500, 224.200], ["M9", 82.500, 225.800], ["M9", 82.500, 227.400], ["M9", 82.500, 229.000], ["M9", 82.500, 230.600], ["M9", 82.500, 232.200], ["M9", 72.500, 217.800], ["M9", 72.500, 219.400], ["M9", 72.500, 221.000], ["M9", 72.500, 222.600], ["M9", 72.500, 224.200], ["M9", 72.500, 225.800], ["M9", 72.500, 227.400], ["M9", 72.500, 229.000], ["M9", 72.500, 230.600], ["M9", 72.500, 232.200], ["M9", 132.500, 67.800], ["M9", 132.500, 69.400], ["M9", 132.500, 71.000], ["M9", 132.500, 72.600], ["M9", 132.500, 74.200], ["M9", 132.500, 75.800], ["M9", 132.500, 77.400], ["M9", 132.500, 79.000], ["M9", 132.500, 80.600], ["M9", 132.500, 82.200], ["M9", 122.500, 67.800], ["M9", 122.500, 69.400], ["M9", 122.500, 71.000], ["M9", 122.500, 72.600], ["M9", 122.500, 74.200], ["M9", 122.500, 75.800], ["M9", 122.500, 77.400], ["M9", 122.500, 79.000], ["M9", 122.500, 80.600], ["M9", 122.500, 82.200], ["M9", 132.500, 167.800], ["M9", 132.500, 169.400], ["M9", 132.500, 171.000], ["M9", 132.500, 172.600], ["M9", 132.500, 174.200], ["M9", 132.500, 175.800], ["M9", 132.500, 177.400], ["M9", 132.500, 179.000], ["M9", 132.500, 180.600], ["M9", 132.500, 182.200], ["M9", 122.500, 167.800], ["M9", 122.500, 169.400], ["M9", 122.500, 171.000], ["M9", 122.500, 172.600], ["M9", 122.500, 174.200], ["M9", 122.500, 175.800], ["M9", 122.500, 177.400], ["M9", 122.500, 179.000], ["M9", 122.500, 180.600], ["M9", 122.500, 182.200], ["M9", 132.500, 267.800], ["M9", 132.500, 269.400], ["M9", 132.500, 271.000], ["M9", 132.500, 272.600], ["M9", 132.500, 274.200], ["M9", 132.500, 275.800], ["M9", 132.500, 277.400], ["M9", 132.500, 279.000], ["M9", 132.500, 280.600], ["M9", 132.500, 282.200], ["M9", 122.500, 267.800], ["M9", 122.500, 269.400], ["M9", 122.500, 271.000], ["M9", 122.500, 272.600], ["M9", 122.500, 274.200], ["M9", 122.500, 275.800], ["M9", 122.500, 277.400], ["M9", 122.500, 279.000], ["M9", 122.500, 280.600], ["M9", 122.500, 282.200], ["M9", 182.500, 17.800], ["M9", 182.500, 19.400], ["M9", 182.500, 21.000], ["M9", 182.500, 22.600], ["M9", 182.500, 24.200], ["M9", 182.500, 25.800], ["M9", 182.500, 27.400], ["M9", 182.500, 29.000], ["M9", 182.500, 30.600], ["M9", 182.500, 32.200], ["M9", 172.500, 17.800], ["M9", 172.500, 19.400], ["M9", 172.500, 21.000], ["M9", 172.500, 22.600], ["M9", 172.500, 24.200], ["M9", 172.500, 25.800], ["M9", 172.500, 27.400], ["M9", 172.500, 29.000], ["M9", 172.500, 30.600], ["M9", 172.500, 32.200], ["M9", 182.500, 117.800], ["M9", 182.500, 119.400], ["M9", 182.500, 121.000], ["M9", 182.500, 122.600], ["M9", 182.500, 124.200], ["M9", 182.500, 125.800], ["M9", 182.500, 127.400], ["M9", 182.500, 129.000], ["M9", 182.500, 130.600], ["M9", 182.500, 132.200], ["M9", 172.500, 117.800], ["M9", 172.500, 119.400], ["M9", 172.500, 121.000], ["M9", 172.500, 122.600], ["M9", 172.500, 124.200], ["M9", 172.500, 125.800], ["M9", 172.500, 127.400], ["M9", 172.500, 129.000], ["M9", 172.500, 130.600], ["M9", 172.500, 132.200], ["M9", 182.500, 217.800], ["M9", 182.500, 219.400], ["M9", 182.500, 221.000], ["M9", 182.500, 222.600], ["M9", 182.500, 224.200], ["M9", 182.500, 225.800], ["M9", 182.500, 227.400], ["M9", 182.500, 229.000], ["M9", 182.500, 230.600], ["M9", 182.500, 232.200], ["M9", 172.500, 217.800], ["M9", 172.500, 219.400], ["M9", 172.500, 221.000], ["M9", 172.500, 222.600], ["M9", 172.500, 224.200], ["M9", 172.500, 225.800], ["M9", 172.500, 227.400], ["M9", 172.500, 229.000], ["M9", 172.500, 230.600], ["M9", 172.500, 232.200], ["M9", 232.500, 67.800], ["M9", 232.500, 69.400], ["M9", 232.500, 71.000], ["M9", 232.500, 72.600], ["M9", 232.500, 74.200], ["M9", 232.500, 75.800], ["M9", 232.500, 77.400], ["M9", 232.500, 79.000], ["M9", 232.500, 80.600], ["M9", 232.500, 82.200], ["M9", 222.500, 67.800], ["M9", 222.500, 69.400], ["M9", 222.500, 71.000], ["M9", 222.500, 72.600], ["M9", 222.500, 74.200], ["M9", 222.500, 75.800], ["M9", 222.500, 77.400], ["M9", 222.500, 79.000], ["M9", 222.500, 80.600], ["M9", 222.500, 82.200], ["M9", 232.500, 167.800], ["M9", 232.500, 169.400], ["M9", 232.500, 171.000], ["M9", 232.500, 172.600], ["M9", 232.500, 174.200], ["M9", 232.500, 175.800], ["M9", 232.500, 177.400], ["M9", 232.500, 179.000], ["M9", 232.500, 180.600], ["M9", 232.500, 182.200], ["M9", 222.500, 167.800], ["M9", 222.500, 169.400], ["M9", 222.500, 171.000], ["M9", 222.500, 172.600], ["M9", 222.500, 174.200], ["M9", 222.500, 175.800], ["M9", 222.500, 177.400], ["M9", 222.500, 179.000], ["M9", 222.500, 180.600], ["M9", 222.500, 182.200], ["M9", 232.500, 267.800], ["M9", 232.500, 269.400], ["M9", 232.500, 271.000], ["M9", 232.500, 272.600], ["M9", 232.500, 274.200], ["M9", 232.500, 275.800], ["M9", 232.500, 277.400], ["M9", 232.500, 279.000], ["M9", 232.500, 280.600], ["M9", 232.500, 282.200], ["M9", 222.500, 267.800], ["M9", 222.500, 269.400], ["M9", 222.500, 271.000], ["M9", 222.500, 272.600], ["M9", 222.500, 274.200], ["M9", 222.500, 275.800], ["M9", 222.500, 277.400], ["M9", 222.500, 279.000], ["M9", 222.500, 280.600], ["M9", 222.500, 282.200], ["M9", 282.500, 17.800], ["M9", 282.500, 19.400], ["M9", 282.500, 21.000], ["M9", 282.500, 22.600], ["M9", 282.500, 24.200], ["M9", 282.500, 25.800], ["M9", 282.500, 27.400], ["M9", 282.500, 29.000], ["M9", 282.500, 30.600], ["M9", 282.500, 32.200], ["M9", 272.500, 17.800], ["M9", 272.500, 19.400], ["M9", 272.500, 21.000], ["M9", 272.500, 22.600], ["M9", 272.500, 24.200], ["M9", 272.500, 25.800], ["M9", 272.500, 27.400], ["M9", 272.500, 29.000], ["M9", 272.500, 30.600], ["M9", 272.500, 32.200], ["M9", 282.500, 117.800], ["M9", 282.500, 119.400], ["M9", 282.500, 121.000], ["M9", 282.500, 122.600], ["M9", 282.500, 124.200], ["M9", 282.500, 125.800], ["M9", 282.500, 127.400], ["M9", 282.500, 129.000], ["M9", 282.500, 130.600], ["M9", 282.500, 132.200], ["M9", 272.500, 117.800], ["M9", 272.500, 119.400], ["M9", 272.500, 121.000], ["M9", 272.500, 122.600], ["M9", 272.500, 124.200], ["M9", 272.500, 125.800], ["M9", 272.500, 127.400], ["M9", 272.500, 129.000], ["M9", 272.500, 130.600], ["M9", 272.500, 132.200], ["M9", 282.500, 217.800], ["M9", 282.500, 219.400], ["M9", 282.500, 221.000], ["M9", 282.500, 222.600], ["M9", 282.500, 224.200], ["M9", 282.500, 225.800], ["M9", 282.500, 227.400], ["M9", 282.500, 229.000], ["M9", 282.500, 230.600], ["M9", 282.500, 232.200], ["M9", 272.500, 217.800], ["M9", 272.500, 219.400], ["M9", 272.500, 221.000], ["M9", 272.500, 222.600], ["M9", 272.500, 224.200], ["M9", 272.500, 225.800], ["M9", 272.500, 227.400], ["M9", 272.500, 229.000], ["M9", 272.500, 230.600], ["M9", 272.500, 232.200], ["M9", 332.500, 67.800], ["M9", 332.500, 69.400], ["M9", 332.500, 71.000], ["M9", 332.500, 72.600], ["M9", 332.500, 74.200], ["M9", 332.500, 75.800], ["M9", 332.500, 77.400], ["M9", 332.500, 79.000], ["M9", 332.500, 80.600], ["M9", 332.500, 82.200], ["M9", 322.500, 67.800], ["M9", 322.500, 69.400], ["M9", 322.500, 71.000], ["M9", 322.500, 72.600], ["M9", 322.500, 74.200], ["M9", 322.500, 75.800], ["M9", 322.500, 77.400], ["M9", 322.500, 79.000], ["M9", 322.500, 80.600], ["M9", 322.500, 82.200], ["M9", 332.500, 167.800], ["M9", 332.500, 169.400], ["M9", 332.500, 171.000], ["M9", 332.500, 172.600], ["M9", 332.500, 174.200], ["M9", 332.500, 175.800], ["M9", 332.500, 177.400], ["M9", 332.500, 179.000], ["M9", 332.500, 180.600], ["M9", 332.500, 182.200], ["M9", 322.500, 167.800], ["M9", 322.500, 169.400], ["M9", 322.500, 171.000], ["M9", 322.500, 172.600], ["M9", 322.500, 174.200], ["M9", 322.500, 175.800], ["M9", 322.500, 177.400], ["M9", 322.500, 179.000], ["M9", 322.500, 180.600], ["M9", 322.500, 182.200], ["M9", 332.500, 267.800], ["M9", 332.500, 269.400], ["M9", 332.500, 271.000], ["M9", 332.500, 272.600], ["M9", 332.500, 274.200], ["M9", 332.500, 275.800], ["M9", 332.500, 277.400], ["M9", 332.500, 279.000], ["M9", 332.500, 280.600], ["M9", 332.500, 282.200], ["M9", 322.500, 267.800], ["M9", 322.500, 269.400], ["M9", 322.500, 271.000], ["M9", 322.500, 272.600], ["M9", 322.500, 274.200], ["M9", 322.500, 275.800], ["M9", 322.500, 277.400], ["M9", 322.500, 279.000], ["M9", 322.500, 280.600], ["M9", 322.500, 282.200], ["M9", 382.500, 17.800], ["M9", 382.500, 19.400], ["M9", 382.500, 21.000], ["M9", 382.500, 22.600], ["M9", 382.500, 24.200], ["M9", 382.500, 25.800], ["M9", 382.500, 27.400], ["M9", 382.500, 29.000], ["M9", 382.500, 30.600], ["M9", 382.500, 32.200], ["M9", 372.500, 17.800], ["M9", 372.500, 19.400], ["M9", 372.500, 21.000], ["M9", 372.500, 22.600], ["M9", 372.500, 24.200], ["M9", 372.500, 25.800], ["M9", 372.500, 27.400], ["M9", 372.500, 29.000], ["M9", 372.500, 30.600], ["M9", 372.500, 32.200], ["M9", 382.500, 117.800], ["M9", 382.500, 119.400], ["M9", 382.500, 121.000], ["M9", 382.500, 122.600], ["M9", 382.500, 124.200], ["M9", 382.500, 125.800], ["M9", 382.500, 127.400], ["M9", 382.500, 129.000], ["M9", 382.500, 130.600], ["M9", 382.500, 132.200], ["M9", 372.500, 117.800], ["M9", 372.500, 119.400], ["M9", 372.500, 121.000], ["M9", 372.500, 122.600], ["M9", 372.500, 124.200], ["M9", 372.500, 125.800], ["M9", 372.500, 127.400], ["M9", 372.500, 129.000], ["M9", 372.500, 130.600], ["M9", 372.500, 132.200], ["M9", 382.500, 217.800], ["M9", 382.500, 219.400], ["M9", 382.500, 221.000], ["M9", 382.500, 222.600], ["M9", 382.500, 224.200], ["M9", 382.500, 225.800], ["M9", 382.500, 227.400], ["M9", 382.500, 229.000], ["M9", 382.500, 230.600], ["M9", 382.500, 232.200], ["M9", 372.500, 217.800], ["M9", 372.500, 219.400], ["M9", 372.500, 221.000], ["M9", 372.500, 222.600], ["M9", 372.500, 224.200], ["M9", 372.500, 225.800], ["M9", 372.500, 227.400], ["M9", 372.500, 229.000], ["M9", 372.500, 230.600], ["M9", 372.500, 232.200], ["M9", 432.500, 67.800], ["M9", 432.500, 69.400], ["M9", 432.500, 71.000], ["M9", 432.500, 72.600], ["M9", 432.500, 74.200], ["M9", 432.500, 75.800], ["M9", 432.500, 77.400], ["M9", 432.500, 79.000], ["M9", 432.500, 80.600], ["M9", 432.500, 82.200], ["M9", 422.500, 67.800], ["M9", 422.500, 69.400], ["M9", 422.500, 71.000], ["M9", 422.500, 72.600], ["M9", 422.500, 74.200], ["M9", 422.500, 75.800], ["M9", 422.500, 77.400], ["M9", 422.500, 79.000], ["M9", 422.500, 80.600], ["M9", 422.500, 82.200], ["M9", 432.500, 167.800], ["M9", 432.500, 169.400], ["M9", 432.500, 171.000], ["M9", 432.500, 172.600], ["M9", 432.500, 174.200], ["M9", 432.500, 175.800], ["M9", 432.500, 177.400], ["M9", 432.500, 179.000], ["M9", 432.500, 180.600], ["M9", 432.500, 182.200], ["M9", 422.500, 167.800], ["M9", 422.500, 169.400], ["M9", 422.500, 171.000], ["M9", 422.500, 172.600], ["M9", 422.500, 174.200], ["M9", 422.500, 175.800], ["M9", 422.500, 177.400], ["M9", 422.500, 179.000], ["M9", 422.500, 180.600], ["M9", 422.500, 182.200], ["M9", 432.500, 267.800], ["M9", 432.500, 269.400], ["M9", 432.500, 271.000], ["M9", 432.500, 272.600], ["M9", 432.500, 274.200], ["M9", 432.500, 275.800], ["M9", 432.500, 277.400], ["M9", 432.500, 279.000], ["M9", 432.500, 280.600], ["M9", 432.500, 282.200], ["M9", 422.500, 267.800], ["M9", 422.500, 269.400], ["M9", 422.500, 271.000], ["M9", 422.500, 272.600], ["M9", 422.500, 274.200], ["M9", 422.500, 275.800], ["M9", 422.500, 277.400], ["M9", 422.500, 279.000], ["M9", 422.500, 280.600], ["M9", 422.500, 282.200], ["M9", 482.500, 17.800], ["M9", 482.500, 19.400], ["M9", 482.500, 21.000], ["M9", 482.500, 22.600], ["M9", 482.500, 24.200], ["M9", 482.500, 25.800], ["M9", 482.500, 27.400], ["M9", 482.500, 29.000], ["M9", 482.500, 30.600], ["M9", 482.500, 32.200], ["M9", 472.500, 17.800], ["M9", 472.500, 19.400], ["M9", 472.500, 21.000], ["M9", 472.500, 22.600], ["M9", 472.500, 24.200], ["M9", 472.500, 25.800], ["M9", 472.500, 27.400], ["M9", 472.500, 29.000], ["M9", 472.500, 30.600], ["M9", 472.500, 32.200], ["M9", 482.500, 117.800], ["M9", 482.500, 119.400], ["M9", 482.500, 121.000], ["M9", 482.500, 122.600], ["M9", 482.500, 124.200], ["M9", 482.500, 125.800], ["M9", 482.500, 127.400], ["M9", 482.500, 129.000], ["M9", 482.500, 130.600], ["M9", 482.500, 132.200], ["M9", 472.500, 117.800], ["M9", 472.500, 119.400], ["M9", 472.500, 121.000], ["M9", 472.500, 122.600], ["M9", 472.500, 124.200], ["M9", 472.500, 125.800], ["M9", 472.500, 127.400], ["M9", 472.500, 129.000], ["M9", 472.500, 130.600], ["M9", 472.500, 132.200], ["M9", 482.500, 217.800], ["M9", 482.500, 219.400], ["M9", 482.500, 221.000], ["M9", 482.500, 222.600], ["M9", 482.500, 224.200], ["M9", 482.500, 225.800], ["M9", 482.500, 227.400], ["M9", 482.500, 229.000], ["M9", 482.500, 230.600], ["M9", 482.500, 232.200], ["M9", 472.500, 217.800], ["M9", 472.500, 219.400], ["M9", 472.500, 221.000], ["M9", 472.500, 222.600], ["M9", 472.500, 224.200], ["M9", 472.500, 225.800], ["M9", 472.500, 227.400], ["M9", 472.500, 229.000], ["M9", 472.500, 230.600], ["M9", 472.500, 232.200], ["M9", 532.500, 67.800], ["M9", 532.500, 69.400], ["M9", 532.500, 71.000], ["M9", 532.500, 72.600], ["M9", 532.500, 74.200], ["M9", 532.500, 75.800], ["M9", 532.500, 77.400], ["M9", 532.500, 79.000], ["M9", 532.500, 80.600], ["M9", 532.500, 82.200], ["M9", 522.500, 67.800], ["M9", 522.500, 69.400], ["M9", 522.500, 71.000], ["M9", 522.500, 72.600], ["M9", 522.500, 74.200], ["M9", 522.500, 75.800], ["M9", 522.500, 77.400], ["M9", 522.500, 79.000], ["M9", 522.500, 80.600], ["M9", 522.500, 82.200], ["M9", 532.500, 167.800], ["M9", 532.500, 169.400], ["M9", 532.500, 171.000], ["M9", 532.500, 172.600], ["M9", 532.500, 174.200], ["M9", 532.500, 175.800], ["M9", 532.500, 177.400], ["M9", 532.500, 179.000], ["M9", 532.500, 180.600], ["M9", 532.500, 182.200], ["M9", 522.500, 167.800], ["M9", 522.500, 169.400], ["M9", 522.500, 171.000], ["M9", 522.500, 172.600], ["M9", 522.500, 174.200], ["M9", 522.500, 175.800], ["M9", 522.500, 177.400], ["M9", 522.500, 179.000], ["M9", 522.500, 180.600], ["M9", 522.500, 182.200], ["M9", 532.500, 267.800], ["M9", 532.500, 269.400], ["M9", 532.500, 271.000], ["M9", 532.500, 272.600], ["M9", 532.500, 274.200], ["M9", 532.500, 275.800], ["M9", 532.500, 277.400], ["M9", 532.500, 279.000], ["M9", 532.500, 280.600], ["M9", 532.500, 282.200], ["M9", 522.500, 267.800], ["M9", 522.500, 269.400], ["M9", 522.500, 271.000], ["M9", 522.500, 272.600], ["M9", 522.500, 274.200], ["M9", 522.500, 275.800], ["M9", 522.500, 277.400], ["M9", 522.500, 279.000], ["M9", 522.500, 280.600], ["M9", 522.500, 282.200], ["M9", 582.500, 17.800], ["M9", 582.500, 19.400], ["M9", 582.500, 21.000], ["M9", 582.500, 22.600], ["M9", 582.500, 24.200], ["M9", 582.500, 25.800], ["M9", 582.500, 27.400], ["M9", 582.500, 29.000], ["M9", 582.500, 30.600], ["M9", 582.500, 32.200], ["M9", 572.500, 17.800], ["M9", 572.500, 19.400], ["M9", 572.500, 21.000], ["M9", 572.500, 22.600], ["M9", 572.500, 24.200], ["M9", 572.500, 25.800], ["M9", 572.500, 27.400], ["M9", 572.500, 29.000], ["M9", 572.500, 30.600], ["M9", 572.500, 32.200], ["M9", 582.500, 117.800], ["M9", 582.500, 119.400], ["M9", 582.500, 121.000], ["M9", 582.500, 122.600], ["M9", 582.500, 124.200], ["M9", 582.500, 125.800], ["M9", 582.500, 127.400], ["M9", 582.500, 129.000], ["M9", 582.500, 130.600], ["M9", 582.500, 132.200], ["M9", 572.500, 117.800], ["M9", 572.500, 119.400], ["M9", 572.500, 121.000], ["M9", 572.500, 122.600], ["M9", 572.500, 124.200], ["M9", 572.500, 125.800], ["M9", 572.500, 127.400], ["M9", 572.500, 129.000], ["M9", 572.500, 130.600], ["M9", 572.500, 132.200], ["M9", 582.500, 217.800], ["M9", 582.500, 219.400], ["M9", 582.500, 221.000], ["M9", 582.500, 222.600], ["M9", 582.500, 224.200], ["M9", 582.500, 225.800], ["M9", 582.500, 227.400], ["M9", 582.500, 229.000], ["M9", 582.500, 230.600], ["M9", 582.500, 232.200], ["M9", 572.500, 217.800], ["M9", 572.500, 219.400], ["M9", 572.500, 221.000], ["M9", 572.500, 222.600], ["M9", 572.500, 224.200], ["M9", 572.500, 225.800], ["M9", 572.500, 227.400], ["M9", 572.500, 229.000], ["M9", 572.500, 230.600], ["M9", 572.500, 232.200]]
# end bump sources

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.core_request", "u_config_regs.ring_acknowledge", "u_reset_tree.clear_done"]
reason = "ring request, core acknowledge and clear-done each pass a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.access_address", "u_ring_node.core_write", "u_ring_node.core_write_data"]
reason = "held in ring_clk registers while the request is high, and read only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config_regs.ring_read_data", "u_config_regs.ring_error"]
reason = "held in core_clk registers while the acknowledge is high, and loaded only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through two-stage reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["scan_shift"]
reason = "test_mode takes both resets straight from the pins, bypassing the synchronizers"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]"]
reason = "every AXI4 address is a 16-byte line address, so its four low bits are zero"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, and the RTL ties the scan outputs low"
