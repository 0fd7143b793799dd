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
