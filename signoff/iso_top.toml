# Engine top: sign-off configuration
include = "signoff/iso_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/iso_top/synth/iso_top.v"
def = "build/iso_top/final.def"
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

# Scan: the layout swaps the flops for scan flops and stitches the chains
# through the tiles' own chains
[[inserted]]
hold = { scan_en = 0, "u_tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout adds the scan flops and joins the chains after synthesis, through the tiles' scan inputs, which synthesis tied low; the RTL has the scan ports, with scan_out tied low, and with scan_en low the tiles take no scan input"

# Register port crossings: a four-phase handshake through two-flop
# synchronizers in each direction, with address and data held still while
# it is open
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request", "u_reg_bridge.acknowledge"]
reason = "request and acknowledge of the four-phase handshake, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_write", "u_reg_bridge.held_write_data", "u_reg_bridge.held_address"]
to = ["u_regs.threshold_registers", "u_regs.g_pt_min[*].class_pt_min", "u_regs.g_pt_min[*].u_gate.u_gate.ENA",
  "u_reg_bridge.held_read_data"]
reason = "held still while the request is open; the clk side takes them on the access strobe, which follows from the request synchronizer, and the least pT registers' clock gates open on that strobe too"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_read_data"]
to = ["u_reg_bridge.reg_rdata"]
reason = "held still until the acknowledge returns; reg_rdata takes it on the edge that follows from the acknowledge synchronizer"

# Resets: each reaches the first flop of its clocked synchronizers, and the
# clear pins of the copies that gate a port
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.*", "u_part_ready_reset_sync.*", "u_cand_ready_reset_sync.*", "u_result_reset_sync.*"]
modes = ["func"]
reason = "compute reset into its clocked synchronizer, which times both edges of the compute logic's synchronous reset, and into the three copies that clear part_ready, cand_ready and the result port at once"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.*", "u_ack_reset_sync.*", "u_reg_clk_reset_sync.*"]
modes = ["func"]
reason = "register reset into its clocked synchronizers in reg_clk and clk, which time both edges of the register side's synchronous resets, and into the copy that clears reg_ack at once"

# The clk side of the register reset waits for the reg_clk side's release
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_reset_sync.rst_n_out"]
to = ["u_reg_release_sync.*"]
reason = "the reg_clk side's synchronous reset, through a two-flop synchronizer into clk, holds the clk side in reset until the reg_clk side has cleared its request"

# Input bits that the word formats leave unused: bits 38 to 63 of every
# particle word but the first flag, bits 34 to 63 of both candidate words but
# the first flag, and the threshold registers' bits 15 and 31
[[allow]]
what = "unread_input"
reason = "reserved or unused by the word formats and the register map"
names = ["part_data[38]", "part_data[39]", "part_data[40]", "part_data[41]", "part_data[42]",
  "part_data[43]", "part_data[44]", "part_data[45]", "part_data[46]", "part_data[47]",
  "part_data[48]", "part_data[49]", "part_data[50]", "part_data[51]", "part_data[52]",
  "part_data[53]", "part_data[54]", "part_data[55]", "part_data[56]", "part_data[57]",
  "part_data[58]", "part_data[59]", "part_data[60]", "part_data[61]", "part_data[62]",
  "part_data[102]", "part_data[103]", "part_data[104]", "part_data[105]", "part_data[106]",
  "part_data[107]", "part_data[108]", "part_data[109]", "part_data[110]", "part_data[111]",
  "part_data[112]", "part_data[113]", "part_data[114]", "part_data[115]", "part_data[116]",
  "part_data[117]", "part_data[118]", "part_data[119]", "part_data[120]", "part_data[121]",
  "part_data[122]", "part_data[123]", "part_data[124]", "part_data[125]", "part_data[126]",
  "part_data[127]", "part_data[166]", "part_data[167]", "part_data[168]", "part_data[169]",
  "part_data[170]", "part_data[171]", "part_data[172]", "part_data[173]", "part_data[174]",
  "part_data[175]", "part_data[176]", "part_data[177]", "part_data[178]", "part_data[179]",
  "part_data[180]", "part_data[181]", "part_data[182]", "part_data[183]", "part_data[184]",
  "part_data[185]", "part_data[186]", "part_data[187]", "part_data[188]", "part_data[189]",
  "part_data[190]", "part_data[191]", "part_data[230]", "part_data[231]", "part_data[232]",
  "part_data[233]", "part_data[234]", "part_data[235]", "part_data[236]", "part_data[237]",
  "part_data[238]", "part_data[239]", "part_data[240]", "part_data[241]", "part_data[242]",
  "part_data[243]", "part_data[244]", "part_data[245]", "part_data[246]", "part_data[247]",
  "part_data[248]", "part_data[249]", "part_data[250]", "part_data[251]", "part_data[252]",
  "part_data[253]", "part_data[254]", "part_data[255]", "part_data[294]", "part_data[295]",
  "part_data[296]", "part_data[297]", "part_data[298]", "part_data[299]", "part_data[300]",
  "part_data[301]", "part_data[302]", "part_data[303]", "part_data[304]", "part_data[305]",
  "part_data[306]", "part_data[307]", "part_data[308]", "part_data[309]", "part_data[310]",
  "part_data[311]", "part_data[312]", "part_data[313]", "part_data[314]", "part_data[315]",
  "part_data[316]", "part_data[317]", "part_data[318]", "part_data[319]", "part_data[358]",
  "part_data[359]", "part_data[360]", "part_data[361]", "part_data[362]", "part_data[363]",
  "part_data[364]", "part_data[365]", "part_data[366]", "part_data[367]", "part_data[368]",
  "part_data[369]", "part_data[370]", "part_data[371]", "part_data[372]", "part_data[373]",
  "part_data[374]", "part_data[375]", "part_data[376]", "part_data[377]", "part_data[378]",
  "part_data[379]", "part_data[380]", "part_data[381]", "part_data[382]", "part_data[383]",
  "part_data[422]", "part_data[423]", "part_data[424]", "part_data[425]", "part_data[426]",
  "part_data[427]", "part_data[428]", "part_data[429]", "part_data[430]", "part_data[431]",
  "part_data[432]", "part_data[433]", "part_data[434]", "part_data[435]", "part_data[436]",
  "part_data[437]", "part_data[438]", "part_data[439]", "part_data[440]", "part_data[441]",
  "part_data[442]", "part_data[443]", "part_data[444]", "part_data[445]", "part_data[446]",
  "part_data[447]", "part_data[486]", "part_data[487]", "part_data[488]", "part_data[489]",
  "part_data[490]", "part_data[491]", "part_data[492]", "part_data[493]", "part_data[494]",
  "part_data[495]", "part_data[496]", "part_data[497]", "part_data[498]", "part_data[499]",
  "part_data[500]", "part_data[501]", "part_data[502]", "part_data[503]", "part_data[504]",
  "part_data[505]", "part_data[506]", "part_data[507]", "part_data[508]", "part_data[509]",
  "part_data[510]", "part_data[511]", "part_data[550]", "part_data[551]", "part_data[552]",
  "part_data[553]", "part_data[554]", "part_data[555]", "part_data[556]", "part_data[557]",
  "part_data[558]", "part_data[559]", "part_data[560]", "part_data[561]", "part_data[562]",
  "part_data[563]", "part_data[564]", "part_data[565]", "part_data[566]", "part_data[567]",
  "part_data[568]", "part_data[569]", "part_data[570]", "part_data[571]", "part_data[572]",
  "part_data[573]", "part_data[574]", "part_data[575]", "part_data[614]", "part_data[615]",
  "part_data[616]", "part_data[617]", "part_data[618]", "part_data[619]", "part_data[620]",
  "part_data[621]", "part_data[622]", "part_data[623]", "part_data[624]", "part_data[625]",
  "part_data[626]", "part_data[627]", "part_data[628]", "part_data[629]", "part_data[630]",
  "part_data[631]", "part_data[632]", "part_data[633]", "part_data[634]", "part_data[635]",
  "part_data[636]", "part_data[637]", "part_data[638]", "part_data[639]", "part_data[678]",
  "part_data[679]", "part_data[680]", "part_data[681]", "part_data[682]", "part_data[683]",
  "part_data[684]", "part_data[685]", "part_data[686]", "part_data[687]", "part_data[688]",
  "part_data[689]", "part_data[690]", "part_data[691]", "part_data[692]", "part_data[693]",
  "part_data[694]", "part_data[695]", "part_data[696]", "part_data[697]", "part_data[698]",
  "part_data[699]", "part_data[700]", "part_data[701]", "part_data[702]", "part_data[703]",
  "part_data[742]", "part_data[743]", "part_data[744]", "part_data[745]", "part_data[746]",
  "part_data[747]", "part_data[748]", "part_data[749]", "part_data[750]", "part_data[751]",
  "part_data[752]", "part_data[753]", "part_data[754]", "part_data[755]", "part_data[756]",
  "part_data[757]", "part_data[758]", "part_data[759]", "part_data[760]", "part_data[761]",
  "part_data[762]", "part_data[763]", "part_data[764]", "part_data[765]", "part_data[766]",
  "part_data[767]", "part_data[806]", "part_data[807]", "part_data[808]", "part_data[809]",
  "part_data[810]", "part_data[811]", "part_data[812]", "part_data[813]", "part_data[814]",
  "part_data[815]", "part_data[816]", "part_data[817]", "part_data[818]", "part_data[819]",
  "part_data[820]", "part_data[821]", "part_data[822]", "part_data[823]", "part_data[824]",
  "part_data[825]", "part_data[826]", "part_data[827]", "part_data[828]", "part_data[829]",
  "part_data[830]", "part_data[831]", "part_data[870]", "part_data[871]", "part_data[872]",
  "part_data[873]", "part_data[874]", "part_data[875]", "part_data[876]", "part_data[877]",
  "part_data[878]", "part_data[879]", "part_data[880]", "part_data[881]", "part_data[882]",
  "part_data[883]", "part_data[884]", "part_data[885]", "part_data[886]", "part_data[887]",
  "part_data[888]", "part_data[889]", "part_data[890]", "part_data[891]", "part_data[892]",
  "part_data[893]", "part_data[894]", "part_data[895]", "part_data[934]", "part_data[935]",
  "part_data[936]", "part_data[937]", "part_data[938]", "part_data[939]", "part_data[940]",
  "part_data[941]", "part_data[942]", "part_data[943]", "part_data[944]", "part_data[945]",
  "part_data[946]", "part_data[947]", "part_data[948]", "part_data[949]", "part_data[950]",
  "part_data[951]", "part_data[952]", "part_data[953]", "part_data[954]", "part_data[955]",
  "part_data[956]", "part_data[957]", "part_data[958]", "part_data[959]", "part_data[998]",
  "part_data[999]", "part_data[1000]", "part_data[1001]", "part_data[1002]", "part_data[1003]",
  "part_data[1004]", "part_data[1005]", "part_data[1006]", "part_data[1007]", "part_data[1008]",
  "part_data[1009]", "part_data[1010]", "part_data[1011]", "part_data[1012]", "part_data[1013]",
  "part_data[1014]", "part_data[1015]", "part_data[1016]", "part_data[1017]", "part_data[1018]",
  "part_data[1019]", "part_data[1020]", "part_data[1021]", "part_data[1022]", "part_data[1023]",
  "cand_data[34]", "cand_data[35]", "cand_data[36]", "cand_data[37]", "cand_data[38]",
  "cand_data[39]", "cand_data[40]", "cand_data[41]", "cand_data[42]", "cand_data[43]",
  "cand_data[44]", "cand_data[45]", "cand_data[46]", "cand_data[47]", "cand_data[48]",
  "cand_data[49]", "cand_data[50]", "cand_data[51]", "cand_data[52]", "cand_data[53]",
  "cand_data[54]", "cand_data[55]", "cand_data[56]", "cand_data[57]", "cand_data[58]",
  "cand_data[59]", "cand_data[60]", "cand_data[61]", "cand_data[62]", "cand_data[98]",
  "cand_data[99]", "cand_data[100]", "cand_data[101]", "cand_data[102]", "cand_data[103]",
  "cand_data[104]", "cand_data[105]", "cand_data[106]", "cand_data[107]", "cand_data[108]",
  "cand_data[109]", "cand_data[110]", "cand_data[111]", "cand_data[112]", "cand_data[113]",
  "cand_data[114]", "cand_data[115]", "cand_data[116]", "cand_data[117]", "cand_data[118]",
  "cand_data[119]", "cand_data[120]", "cand_data[121]", "cand_data[122]", "cand_data[123]",
  "cand_data[124]", "cand_data[125]", "cand_data[126]", "cand_data[127]", "reg_wdata[15]",
  "reg_wdata[31]"]

# Supply feed where the chip's M8 straps are taken to cross the M7 straps, at
# four rows. A feed over the whole length of every strap would hide the drop
# along them.
[power]
# Written by scripts/power_sources.py from the routed top: every M7 strap fed at 4 rows, 46.2 um apart
sources.VDD = [
  ["M7", 2.448, 23.085], ["M7", 2.448, 69.255], ["M7", 2.448, 115.425], ["M7", 2.448, 161.595],
  ["M7", 11.664, 23.085], ["M7", 11.664, 69.255], ["M7", 11.664, 115.425], ["M7", 11.664, 161.595],
  ["M7", 20.880, 23.085], ["M7", 20.880, 69.255], ["M7", 20.880, 115.425], ["M7", 20.880, 161.595],
  ["M7", 30.096, 23.085], ["M7", 30.096, 69.255], ["M7", 30.096, 115.425], ["M7", 30.096, 161.595],
  ["M7", 39.312, 23.085], ["M7", 39.312, 69.255], ["M7", 39.312, 115.425], ["M7", 39.312, 161.595],
  ["M7", 48.528, 23.085], ["M7", 48.528, 69.255], ["M7", 48.528, 115.425], ["M7", 48.528, 161.595],
  ["M7", 57.744, 23.085], ["M7", 57.744, 69.255], ["M7", 57.744, 115.425], ["M7", 57.744, 161.595],
  ["M7", 66.960, 23.085], ["M7", 66.960, 69.255], ["M7", 66.960, 115.425], ["M7", 66.960, 161.595],
  ["M7", 76.176, 23.085], ["M7", 76.176, 69.255], ["M7", 76.176, 115.425], ["M7", 76.176, 161.595],
  ["M7", 85.392, 23.085], ["M7", 85.392, 69.255], ["M7", 85.392, 115.425], ["M7", 85.392, 161.595],
  ["M7", 94.608, 23.085], ["M7", 94.608, 69.255], ["M7", 94.608, 115.425], ["M7", 94.608, 161.595],
  ["M7", 103.824, 23.085], ["M7", 103.824, 69.255], ["M7", 103.824, 115.425], ["M7", 103.824, 161.595],
  ["M7", 113.040, 23.085], ["M7", 113.040, 69.255], ["M7", 113.040, 115.425], ["M7", 113.040, 161.595],
  ["M7", 122.256, 23.085], ["M7", 122.256, 69.255], ["M7", 122.256, 115.425], ["M7", 122.256, 161.595],
  ["M7", 131.472, 23.085], ["M7", 131.472, 69.255], ["M7", 131.472, 115.425], ["M7", 131.472, 161.595],
  ["M7", 140.688, 23.085], ["M7", 140.688, 69.255], ["M7", 140.688, 115.425], ["M7", 140.688, 161.595],
  ["M7", 149.904, 23.085], ["M7", 149.904, 69.255], ["M7", 149.904, 115.425], ["M7", 149.904, 161.595],
  ["M7", 159.120, 23.085], ["M7", 159.120, 69.255], ["M7", 159.120, 115.425], ["M7", 159.120, 161.595],
  ["M7", 168.336, 23.085], ["M7", 168.336, 69.255], ["M7", 168.336, 115.425], ["M7", 168.336, 161.595],
  ["M7", 177.552, 23.085], ["M7", 177.552, 69.255], ["M7", 177.552, 115.425], ["M7", 177.552, 161.595],
  ["M7", 186.768, 23.085], ["M7", 186.768, 69.255], ["M7", 186.768, 115.425], ["M7", 186.768, 161.595],
  ["M7", 195.984, 23.085], ["M7", 195.984, 69.255], ["M7", 195.984, 115.425], ["M7", 195.984, 161.595],
  ["M7", 205.200, 23.085], ["M7", 205.200, 69.255], ["M7", 205.200, 115.425], ["M7", 205.200, 161.595],
  ["M7", 214.416, 23.085], ["M7", 214.416, 69.255], ["M7", 214.416, 115.425], ["M7", 214.416, 161.595],
  ["M7", 223.632, 23.085], ["M7", 223.632, 69.255], ["M7", 223.632, 115.425], ["M7", 223.632, 161.595],
  ["M7", 232.848, 23.085], ["M7", 232.848, 69.255], ["M7", 232.848, 115.425], ["M7", 232.848, 161.595],
  ["M7", 242.064, 23.085], ["M7", 242.064, 69.255], ["M7", 242.064, 115.425], ["M7", 242.064, 161.595],
  ["M7", 251.280, 23.085], ["M7", 251.280, 69.255], ["M7", 251.280, 115.425], ["M7", 251.280, 161.595],
  ["M7", 260.496, 23.085], ["M7", 260.496, 69.255], ["M7", 260.496, 115.425], ["M7", 260.496, 161.595],
  ["M7", 269.712, 23.085], ["M7", 269.712, 69.255], ["M7", 269.712, 115.425], ["M7", 269.712, 161.595],
  ["M7", 278.928, 23.085], ["M7", 278.928, 69.255], ["M7", 278.928, 115.425], ["M7", 278.928, 161.595],
  ["M7", 288.144, 23.085], ["M7", 288.144, 69.255], ["M7", 288.144, 115.425], ["M7", 288.144, 161.595],
  ["M7", 297.360, 23.085], ["M7", 297.360, 69.255], ["M7", 297.360, 115.425], ["M7", 297.360, 161.595],
  ["M7", 306.576, 23.085], ["M7", 306.576, 69.255], ["M7", 306.576, 115.425], ["M7", 306.576, 161.595],
  ["M7", 315.792, 23.085], ["M7", 315.792, 69.255], ["M7", 315.792, 115.425], ["M7", 315.792, 161.595],
  ["M7", 325.008, 23.085], ["M7", 325.008, 69.255], ["M7", 325.008, 115.425], ["M7", 325.008, 161.595],
  ["M7", 334.224, 23.085], ["M7", 334.224, 69.255], ["M7", 334.224, 115.425], ["M7", 334.224, 161.595],
  ["M7", 343.440, 23.085], ["M7", 343.440, 69.255], ["M7", 343.440, 115.425], ["M7", 343.440, 161.595],
  ["M7", 352.656, 23.085], ["M7", 352.656, 69.255], ["M7", 352.656, 115.425], ["M7", 352.656, 161.595],
  ["M7", 361.872, 23.085], ["M7", 361.872, 69.255], ["M7", 361.872, 115.425], ["M7", 361.872, 161.595],
  ["M7", 371.088, 23.085], ["M7", 371.088, 69.255], ["M7", 371.088, 115.425], ["M7", 371.088, 161.595],
  ["M7", 380.304, 23.085], ["M7", 380.304, 69.255], ["M7", 380.304, 115.425], ["M7", 380.304, 161.595],
  ["M7", 389.520, 23.085], ["M7", 389.520, 69.255], ["M7", 389.520, 115.425], ["M7", 389.520, 161.595],
  ["M7", 398.736, 23.085], ["M7", 398.736, 69.255], ["M7", 398.736, 115.425], ["M7", 398.736, 161.595],
  ["M7", 407.952, 23.085], ["M7", 407.952, 69.255], ["M7", 407.952, 115.425], ["M7", 407.952, 161.595],
  ["M7", 417.168, 23.085], ["M7", 417.168, 69.255], ["M7", 417.168, 115.425], ["M7", 417.168, 161.595],
  ["M7", 426.384, 23.085], ["M7", 426.384, 69.255], ["M7", 426.384, 115.425], ["M7", 426.384, 161.595],
  ["M7", 435.600, 23.085], ["M7", 435.600, 69.255], ["M7", 435.600, 115.425], ["M7", 435.600, 161.595],
  ["M7", 444.816, 23.085], ["M7", 444.816, 69.255], ["M7", 444.816, 115.425], ["M7", 444.816, 161.595],
]
sources.VSS = [
  ["M7", 1.424, 23.085], ["M7", 1.424, 69.255], ["M7", 1.424, 115.425], ["M7", 1.424, 161.595],
  ["M7", 10.640, 23.085], ["M7", 10.640, 69.255], ["M7", 10.640, 115.425], ["M7", 10.640, 161.595],
  ["M7", 19.856, 23.085], ["M7", 19.856, 69.255], ["M7", 19.856, 115.425], ["M7", 19.856, 161.595],
  ["M7", 29.072, 23.085], ["M7", 29.072, 69.255], ["M7", 29.072, 115.425], ["M7", 29.072, 161.595],
  ["M7", 38.288, 23.085], ["M7", 38.288, 69.255], ["M7", 38.288, 115.425], ["M7", 38.288, 161.595],
  ["M7", 47.504, 23.085], ["M7", 47.504, 69.255], ["M7", 47.504, 115.425], ["M7", 47.504, 161.595],
  ["M7", 56.720, 23.085], ["M7", 56.720, 69.255], ["M7", 56.720, 115.425], ["M7", 56.720, 161.595],
  ["M7", 65.936, 23.085], ["M7", 65.936, 69.255], ["M7", 65.936, 115.425], ["M7", 65.936, 161.595],
  ["M7", 75.152, 23.085], ["M7", 75.152, 69.255], ["M7", 75.152, 115.425], ["M7", 75.152, 161.595],
  ["M7", 84.368, 23.085], ["M7", 84.368, 69.255], ["M7", 84.368, 115.425], ["M7", 84.368, 161.595],
  ["M7", 93.584, 23.085], ["M7", 93.584, 69.255], ["M7", 93.584, 115.425], ["M7", 93.584, 161.595],
  ["M7", 102.800, 23.085], ["M7", 102.800, 69.255], ["M7", 102.800, 115.425], ["M7", 102.800, 161.595],
  ["M7", 112.016, 23.085], ["M7", 112.016, 69.255], ["M7", 112.016, 115.425], ["M7", 112.016, 161.595],
  ["M7", 121.232, 23.085], ["M7", 121.232, 69.255], ["M7", 121.232, 115.425], ["M7", 121.232, 161.595],
  ["M7", 130.448, 23.085], ["M7", 130.448, 69.255], ["M7", 130.448, 115.425], ["M7", 130.448, 161.595],
  ["M7", 139.664, 23.085], ["M7", 139.664, 69.255], ["M7", 139.664, 115.425], ["M7", 139.664, 161.595],
  ["M7", 148.880, 23.085], ["M7", 148.880, 69.255], ["M7", 148.880, 115.425], ["M7", 148.880, 161.595],
  ["M7", 158.096, 23.085], ["M7", 158.096, 69.255], ["M7", 158.096, 115.425], ["M7", 158.096, 161.595],
  ["M7", 167.312, 23.085], ["M7", 167.312, 69.255], ["M7", 167.312, 115.425], ["M7", 167.312, 161.595],
  ["M7", 176.528, 23.085], ["M7", 176.528, 69.255], ["M7", 176.528, 115.425], ["M7", 176.528, 161.595],
  ["M7", 185.744, 23.085], ["M7", 185.744, 69.255], ["M7", 185.744, 115.425], ["M7", 185.744, 161.595],
  ["M7", 194.960, 23.085], ["M7", 194.960, 69.255], ["M7", 194.960, 115.425], ["M7", 194.960, 161.595],
  ["M7", 204.176, 23.085], ["M7", 204.176, 69.255], ["M7", 204.176, 115.425], ["M7", 204.176, 161.595],
  ["M7", 213.392, 23.085], ["M7", 213.392, 69.255], ["M7", 213.392, 115.425], ["M7", 213.392, 161.595],
  ["M7", 222.608, 23.085], ["M7", 222.608, 69.255], ["M7", 222.608, 115.425], ["M7", 222.608, 161.595],
  ["M7", 231.824, 23.085], ["M7", 231.824, 69.255], ["M7", 231.824, 115.425], ["M7", 231.824, 161.595],
  ["M7", 241.040, 23.085], ["M7", 241.040, 69.255], ["M7", 241.040, 115.425], ["M7", 241.040, 161.595],
  ["M7", 250.256, 23.085], ["M7", 250.256, 69.255], ["M7", 250.256, 115.425], ["M7", 250.256, 161.595],
  ["M7", 259.472, 23.085], ["M7", 259.472, 69.255], ["M7", 259.472, 115.425], ["M7", 259.472, 161.595],
  ["M7", 268.688, 23.085], ["M7", 268.688, 69.255], ["M7", 268.688, 115.425], ["M7", 268.688, 161.595],
  ["M7", 277.904, 23.085], ["M7", 277.904, 69.255], ["M7", 277.904, 115.425], ["M7", 277.904, 161.595],
  ["M7", 287.120, 23.085], ["M7", 287.120, 69.255], ["M7", 287.120, 115.425], ["M7", 287.120, 161.595],
  ["M7", 296.336, 23.085], ["M7", 296.336, 69.255], ["M7", 296.336, 115.425], ["M7", 296.336, 161.595],
  ["M7", 305.552, 23.085], ["M7", 305.552, 69.255], ["M7", 305.552, 115.425], ["M7", 305.552, 161.595],
  ["M7", 314.768, 23.085], ["M7", 314.768, 69.255], ["M7", 314.768, 115.425], ["M7", 314.768, 161.595],
  ["M7", 323.984, 23.085], ["M7", 323.984, 69.255], ["M7", 323.984, 115.425], ["M7", 323.984, 161.595],
  ["M7", 333.200, 23.085], ["M7", 333.200, 69.255], ["M7", 333.200, 115.425], ["M7", 333.200, 161.595],
  ["M7", 342.416, 23.085], ["M7", 342.416, 69.255], ["M7", 342.416, 115.425], ["M7", 342.416, 161.595],
  ["M7", 351.632, 23.085], ["M7", 351.632, 69.255], ["M7", 351.632, 115.425], ["M7", 351.632, 161.595],
  ["M7", 360.848, 23.085], ["M7", 360.848, 69.255], ["M7", 360.848, 115.425], ["M7", 360.848, 161.595],
  ["M7", 370.064, 23.085], ["M7", 370.064, 69.255], ["M7", 370.064, 115.425], ["M7", 370.064, 161.595],
  ["M7", 379.280, 23.085], ["M7", 379.280, 69.255], ["M7", 379.280, 115.425], ["M7", 379.280, 161.595],
  ["M7", 388.496, 23.085], ["M7", 388.496, 69.255], ["M7", 388.496, 115.425], ["M7", 388.496, 161.595],
  ["M7", 397.712, 23.085], ["M7", 397.712, 69.255], ["M7", 397.712, 115.425], ["M7", 397.712, 161.595],
  ["M7", 406.928, 23.085], ["M7", 406.928, 69.255], ["M7", 406.928, 115.425], ["M7", 406.928, 161.595],
  ["M7", 416.144, 23.085], ["M7", 416.144, 69.255], ["M7", 416.144, 115.425], ["M7", 416.144, 161.595],
  ["M7", 425.360, 23.085], ["M7", 425.360, 69.255], ["M7", 425.360, 115.425], ["M7", 425.360, 161.595],
  ["M7", 434.576, 23.085], ["M7", 434.576, 69.255], ["M7", 434.576, 115.425], ["M7", 434.576, 161.595],
  ["M7", 443.792, 23.085], ["M7", 443.792, 69.255], ["M7", 443.792, 115.425], ["M7", 443.792, 161.595],
]
