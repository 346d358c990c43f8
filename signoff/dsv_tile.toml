# dsv_tile sign-off configuration

include = "signoff/dsv_tile.limits.toml"
design = "designs/dsv_tile.json"

[files]
synth = "build/dsv_tile/synth.v"
odb = "build/dsv_tile/final.odb"
gds = "build/dsv_tile/final.gds"

# one SDC for all modes, chosen by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/dsv_tile.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dsv_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsv_tile.sdc"]

# every port is registered at the tile's edge, with 70% of the period outside
[[timing.port]]
name = "*"
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# power from the top's sustained workload, as seen by tile 0
# The grid is fed over the M5 straps, the tile's supply pins, where the top's via stacks land.
[power]
workload = "test=workload"

# M6 and above stay free for the top
[routing]
top_supply_layer = "M5"

# tile alone at its ports: reset values of both copies, write order, window edges
[[extra_bench]]
top = "dsv_tile_tb"
files = ["tests/dsv_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# scan flops and chains are made on the floorplan and placed databases
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for SDFH after floorplan and stitches the chains after global placement"

# SRAMs of the top, which the top's bench simulates around the tile
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# release 1.1: below release 1.0 (run release-4) in power and final cells
[[goal]]
figure = "power_mw"
max = 5.848

[[goal]]
figure = "placed_cells"
max = 30622
