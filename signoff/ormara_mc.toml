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
# of its net whose centre lines run under its pad, at the pad's centre and
# 6 um either side of it. Each slice counts its own sign-off run's power.
[power]
# begin bump sources
# Written by scripts/bump_sources.py from the top's DEF (make bump-sources)
sources.VDD = [["M9", 28.280, 19.000], ["M9", 28.280, 25.000], ["M9", 28.280, 31.000], ["M9", 18.280, 19.000], ["M9", 18.280, 25.000], ["M9", 18.280, 31.000], ["M9", 28.280, 119.000], ["M9", 28.280, 125.000], ["M9", 28.280, 131.000], ["M9", 18.280, 119.000], ["M9", 18.280, 125.000], ["M9", 18.280, 131.000], ["M9", 28.280, 219.000], ["M9", 28.280, 225.000], ["M9", 28.280, 231.000], ["M9", 18.280, 219.000], ["M9", 18.280, 225.000], ["M9", 18.280, 231.000], ["M9", 78.280, 69.000], ["M9", 78.280, 75.000], ["M9", 78.280, 81.000], ["M9", 68.280, 69.000], ["M9", 68.280, 75.000], ["M9", 68.280, 81.000], ["M9", 78.280, 169.000], ["M9", 78.280, 175.000], ["M9", 78.280, 181.000], ["M9", 68.280, 169.000], ["M9", 68.280, 175.000], ["M9", 68.280, 181.000], ["M9", 78.280, 269.000], ["M9", 78.280, 275.000], ["M9", 78.280, 281.000], ["M9", 68.280, 269.000], ["M9", 68.280, 275.000], ["M9", 68.280, 281.000], ["M9", 128.280, 19.000], ["M9", 128.280, 25.000], ["M9", 128.280, 31.000], ["M9", 118.280, 19.000], ["M9", 118.280, 25.000], ["M9", 118.280, 31.000], ["M9", 128.280, 119.000], ["M9", 128.280, 125.000], ["M9", 128.280, 131.000], ["M9", 118.280, 119.000], ["M9", 118.280, 125.000], ["M9", 118.280, 131.000], ["M9", 128.280, 219.000], ["M9", 128.280, 225.000], ["M9", 128.280, 231.000], ["M9", 118.280, 219.000], ["M9", 118.280, 225.000], ["M9", 118.280, 231.000], ["M9", 178.280, 69.000], ["M9", 178.280, 75.000], ["M9", 178.280, 81.000], ["M9", 168.280, 69.000], ["M9", 168.280, 75.000], ["M9", 168.280, 81.000], ["M9", 178.280, 169.000], ["M9", 178.280, 175.000], ["M9", 178.280, 181.000], ["M9", 168.280, 169.000], ["M9", 168.280, 175.000], ["M9", 168.280, 181.000], ["M9", 178.280, 269.000], ["M9", 178.280, 275.000], ["M9", 178.280, 281.000], ["M9", 168.280, 269.000], ["M9", 168.280, 275.000], ["M9", 168.280, 281.000], ["M9", 228.280, 19.000], ["M9", 228.280, 25.000], ["M9", 228.280, 31.000], ["M9", 218.280, 19.000], ["M9", 218.280, 25.000], ["M9", 218.280, 31.000], ["M9", 228.280, 119.000], ["M9", 228.280, 125.000], ["M9", 228.280, 131.000], ["M9", 218.280, 119.000], ["M9", 218.280, 125.000], ["M9", 218.280, 131.000], ["M9", 228.280, 219.000], ["M9", 228.280, 225.000], ["M9", 228.280, 231.000], ["M9", 218.280, 219.000], ["M9", 218.280, 225.000], ["M9", 218.280, 231.000], ["M9", 278.280, 69.000], ["M9", 278.280, 75.000], ["M9", 278.280, 81.000], ["M9", 268.280, 69.000], ["M9", 268.280, 75.000], ["M9", 268.280, 81.000], ["M9", 278.280, 169.000], ["M9", 278.280, 175.000], ["M9", 278.280, 181.000], ["M9", 268.280, 169.000], ["M9", 268.280, 175.000], ["M9", 268.280, 181.000], ["M9", 278.280, 269.000], ["M9", 278.280, 275.000], ["M9", 278.280, 281.000], ["M9", 268.280, 269.000], ["M9", 268.280, 275.000], ["M9", 268.280, 281.000], ["M9", 328.280, 19.000], ["M9", 328.280, 25.000], ["M9", 328.280, 31.000], ["M9", 318.280, 19.000], ["M9", 318.280, 25.000], ["M9", 318.280, 31.000], ["M9", 328.280, 119.000], ["M9", 328.280, 125.000], ["M9", 328.280, 131.000], ["M9", 318.280, 119.000], ["M9", 318.280, 125.000], ["M9", 318.280, 131.000], ["M9", 328.280, 219.000], ["M9", 328.280, 225.000], ["M9", 328.280, 231.000], ["M9", 318.280, 219.000], ["M9", 318.280, 225.000], ["M9", 318.280, 231.000], ["M9", 378.280, 69.000], ["M9", 378.280, 75.000], ["M9", 378.280, 81.000], ["M9", 368.280, 69.000], ["M9", 368.280, 75.000], ["M9", 368.280, 81.000], ["M9", 378.280, 169.000], ["M9", 378.280, 175.000], ["M9", 378.280, 181.000], ["M9", 368.280, 169.000], ["M9", 368.280, 175.000], ["M9", 368.280, 181.000], ["M9", 378.280, 269.000], ["M9", 378.280, 275.000], ["M9", 378.280, 281.000], ["M9", 368.280, 269.000], ["M9", 368.280, 275.000], ["M9", 368.280, 281.000], ["M9", 428.280, 19.000], ["M9", 428.280, 25.000], ["M9", 428.280, 31.000], ["M9", 418.280, 19.000], ["M9", 418.280, 25.000], ["M9", 418.280, 31.000], ["M9", 428.280, 119.000], ["M9", 428.280, 125.000], ["M9", 428.280, 131.000], ["M9", 418.280, 119.000], ["M9", 418.280, 125.000], ["M9", 418.280, 131.000], ["M9", 428.280, 219.000], ["M9", 428.280, 225.000], ["M9", 428.280, 231.000], ["M9", 418.280, 219.000], ["M9", 418.280, 225.000], ["M9", 418.280, 231.000], ["M9", 478.280, 69.000], ["M9", 478.280, 75.000], ["M9", 478.280, 81.000], ["M9", 468.280, 69.000], ["M9", 468.280, 75.000], ["M9", 468.280, 81.000], ["M9", 478.280, 169.000], ["M9", 478.280, 175.000], ["M9", 478.280, 181.000], ["M9", 468.280, 169.000], ["M9", 468.280, 175.000], ["M9", 468.280, 181.000], ["M9", 478.280, 269.000], ["M9", 478.280, 275.000], ["M9", 478.280, 281.000], ["M9", 468.280, 269.000], ["M9", 468.280, 275.000], ["M9", 468.280, 281.000], ["M9", 528.280, 19.000], ["M9", 528.280, 25.000], ["M9", 528.280, 31.000], ["M9", 518.280, 19.000], ["M9", 518.280, 25.000], ["M9", 518.280, 31.000], ["M9", 528.280, 119.000], ["M9", 528.280, 125.000], ["M9", 528.280, 131.000], ["M9", 518.280, 119.000], ["M9", 518.280, 125.000], ["M9", 518.280, 131.000], ["M9", 528.280, 219.000], ["M9", 528.280, 225.000], ["M9", 528.280, 231.000], ["M9", 518.280, 219.000], ["M9", 518.280, 225.000], ["M9", 518.280, 231.000], ["M9", 578.280, 69.000], ["M9", 578.280, 75.000], ["M9", 578.280, 81.000], ["M9", 568.280, 69.000], ["M9", 568.280, 75.000], ["M9", 568.280, 81.000], ["M9", 578.280, 169.000], ["M9", 578.280, 175.000], ["M9", 578.280, 181.000], ["M9", 568.280, 169.000], ["M9", 568.280, 175.000], ["M9", 568.280, 181.000], ["M9", 578.280, 269.000], ["M9", 578.280, 275.000], ["M9", 578.280, 281.000], ["M9", 568.280, 269.000], ["M9", 568.280, 275.000], ["M9", 568.280, 281.000]]
sources.VSS = [["M9", 23.280, 69.000], ["M9", 23.280, 75.000], ["M9", 23.280, 81.000], ["M9", 23.280, 169.000], ["M9", 23.280, 175.000], ["M9", 23.280, 181.000], ["M9", 23.280, 269.000], ["M9", 23.280, 275.000], ["M9", 23.280, 281.000], ["M9", 73.280, 19.000], ["M9", 73.280, 25.000], ["M9", 73.280, 31.000], ["M9", 73.280, 119.000], ["M9", 73.280, 125.000], ["M9", 73.280, 131.000], ["M9", 73.280, 219.000], ["M9", 73.280, 225.000], ["M9", 73.280, 231.000], ["M9", 123.280, 69.000], ["M9", 123.280, 75.000], ["M9", 123.280, 81.000], ["M9", 123.280, 169.000], ["M9", 123.280, 175.000], ["M9", 123.280, 181.000], ["M9", 123.280, 269.000], ["M9", 123.280, 275.000], ["M9", 123.280, 281.000], ["M9", 173.280, 19.000], ["M9", 173.280, 25.000], ["M9", 173.280, 31.000], ["M9", 173.280, 119.000], ["M9", 173.280, 125.000], ["M9", 173.280, 131.000], ["M9", 173.280, 219.000], ["M9", 173.280, 225.000], ["M9", 173.280, 231.000], ["M9", 223.280, 69.000], ["M9", 223.280, 75.000], ["M9", 223.280, 81.000], ["M9", 223.280, 169.000], ["M9", 223.280, 175.000], ["M9", 223.280, 181.000], ["M9", 223.280, 269.000], ["M9", 223.280, 275.000], ["M9", 223.280, 281.000], ["M9", 273.280, 19.000], ["M9", 273.280, 25.000], ["M9", 273.280, 31.000], ["M9", 273.280, 119.000], ["M9", 273.280, 125.000], ["M9", 273.280, 131.000], ["M9", 273.280, 219.000], ["M9", 273.280, 225.000], ["M9", 273.280, 231.000], ["M9", 323.280, 69.000], ["M9", 323.280, 75.000], ["M9", 323.280, 81.000], ["M9", 323.280, 169.000], ["M9", 323.280, 175.000], ["M9", 323.280, 181.000], ["M9", 323.280, 269.000], ["M9", 323.280, 275.000], ["M9", 323.280, 281.000], ["M9", 373.280, 19.000], ["M9", 373.280, 25.000], ["M9", 373.280, 31.000], ["M9", 373.280, 119.000], ["M9", 373.280, 125.000], ["M9", 373.280, 131.000], ["M9", 373.280, 219.000], ["M9", 373.280, 225.000], ["M9", 373.280, 231.000], ["M9", 423.280, 69.000], ["M9", 423.280, 75.000], ["M9", 423.280, 81.000], ["M9", 423.280, 169.000], ["M9", 423.280, 175.000], ["M9", 423.280, 181.000], ["M9", 423.280, 269.000], ["M9", 423.280, 275.000], ["M9", 423.280, 281.000], ["M9", 473.280, 19.000], ["M9", 473.280, 25.000], ["M9", 473.280, 31.000], ["M9", 473.280, 119.000], ["M9", 473.280, 125.000], ["M9", 473.280, 131.000], ["M9", 473.280, 219.000], ["M9", 473.280, 225.000], ["M9", 473.280, 231.000], ["M9", 523.280, 69.000], ["M9", 523.280, 75.000], ["M9", 523.280, 81.000], ["M9", 523.280, 169.000], ["M9", 523.280, 175.000], ["M9", 523.280, 181.000], ["M9", 523.280, 269.000], ["M9", 523.280, 275.000], ["M9", 523.280, 281.000], ["M9", 573.280, 19.000], ["M9", 573.280, 25.000], ["M9", 573.280, 31.000], ["M9", 573.280, 119.000], ["M9", 573.280, 125.000], ["M9", 573.280, 131.000], ["M9", 573.280, 219.000], ["M9", 573.280, 225.000], ["M9", 573.280, 231.000]]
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
