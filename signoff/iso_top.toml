# Engine top: sign-off configuration
include = "signoff/iso_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/iso_top/synth/iso_top.v"
def = "build/iso_top/final/iso_top.def"
gds = "build/iso_top/final/iso_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/iso_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iso_top_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/iso_memory_trace_pkg.sv", "tb/fakeram7_64x256.sv"]

[[macro]]
name = "iso_tile"
lef = "build/iso_tile/views/iso_tile.lef"
gds = "build/iso_tile/final/iso_tile.gds"
lib = { slow = "build/iso_tile/views/iso_tile_ss.lib", typical = "build/iso_tile/views/iso_tile_tt.lib", fast = "build/iso_tile/views/iso_tile_ff.lib" }
report = "build/signoff/iso_tile/report.json"

# Shift mode: every port at half the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
