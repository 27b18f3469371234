# Comparator tile: sign-off configuration
include = "signoff/iso_tile.limits.toml"
design = "designs/iso_tile.json"
patience = 2

[files]
synth = "build/iso_tile/synth/iso_tile.v"
def = "build/iso_tile/final.def"
gds = "build/iso_tile/final/iso_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/iso_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iso_tile_shift.sdc"]

# Tile port budgets: half the period on each side of the boundary
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4455]
output_ns = [0.0, 0.4455]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan: the layout swaps the flops for scan flops and stitches the chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout adds the scan flops and chains after synthesis; the RTL has the scan ports, with scan_out tied low"

# The tile's own bench also drives its inputs in ways that the top never
# does: a first flag without a beat, a slot or class without a load. It
# catches the load-enable mutants that the top's bench cannot reach.
[[extra_bench]]
top = "iso_tile_tb"
files = ["tests/unit/iso_tile_tb.sv"]
