# dsv_top sign-off

# The bump feed points follow the die, and the power grid stage writes them.
include = ["signoff/dsv_top.limits.toml", "signoff/dsv_top.bumps.toml"]
design = "designs/dsv_top.json"

[vars]
tile_views = "build/dsv_tile/views"

[files]
synth = "build/dsv_top/synth.v"
odb = "build/dsv_top/hold.odb"
gds = "build/dsv_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dsv_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dsv_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsv_top.sdc"]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Test ports, half of the period each side
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4705]
output_ns = [0.0, 0.4705]

[[timing.port]]
name = "scan_*"
modes = ["capture", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.4705]

[[timing.port]]
name = "test_mode"
modes = ["capture", "shift"]
input_ns = [0.0, 5.0]

# The reset in the scan modes, where test_mode bypasses the synchronizer and
# the tester drives rst_n in step with clk
[[timing.port]]
name = "rst_n"
modes = ["capture", "shift"]
input_ns = [0.0, 5.0]

# Functional ports in the scan modes keep their functional budgets
[[timing.port]]
name = "shot_*"
modes = ["capture", "shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "target_*"
modes = ["capture", "shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "report_*"
modes = ["capture", "shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "defl_in*"
modes = ["capture", "shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "defl_out*"
modes = ["capture", "shift"]
output_ns = [0.0, 0.470]

# SRAMs of both buffer sets
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Convolution tile, hardened at its own level
[[macro]]
name = "dsv_tile"
lef = "$tile_views/dsv_tile.lef"
gds = "$tile_views/dsv_tile.gds"
lib = { slow = "$tile_views/dsv_tile_ss.lib", typical = "$tile_views/dsv_tile_tt.lib", fast = "$tile_views/dsv_tile_ff.lib" }

# Reset
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "outside asynchronous reset, taken through the two-stage synchronizer of dsv_reset_sync"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each top chain ends in a lockup latch before it enters a tile, whose flops are clocked later"

[[inserted]]
hold = { scan_en = 0, "g_tile*.u_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by a scan flop and stitches the chains after placement; the RTL joins each tile's scan_in pins to the top's scan_in ports and the stitch feeds them from a lockup latch instead; in the tile they reach only the SI pins of its chains' first flops, which scan_en at 0 deselects, so both netlists are compared with them at 0, and scripts/scan_shift.sh shifts every chain through them"

# Bump feed points as the power grid stage wrote them
[[rebuilt]]
committed = "signoff/dsv_top.bumps.toml"
built = "build/dsv_top/bumps.toml"

# release 1.1: below release 1.0 (run release-4) in power and final cells
[[goal]]
figure = "power_mw"
max = 112.305

[[goal]]
figure = "placed_cells"
max = 49726
