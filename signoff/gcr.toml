# Glyph coverage rasterizer partition
include = "signoff/gcr.limits.toml"
design = "designs/gcr.json"
patience = 4

# The tile's views: the routed tile's, or the placed tile's for CI's early run
[vars]
tile_views = "build/gcr_tile/abstract"
# The top's build folder
gcr_build = "build/gcr"

[files]
synth = "$gcr_build/results/1_synth.v"
odb = "$gcr_build/final/6_final.odb"
gds = "$gcr_build/final/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "gcr_tile"
lef = "$tile_views/gcr_tile.lef"
gds = "build/gcr_tile/final/6_final.gds"
lib = { slow = "$tile_views/gcr_tile_slow.lib", typical = "$tile_views/gcr_tile_typ.lib", fast = "$tile_views/gcr_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/gcr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gcr_shift.sdc"]

# Every port: a strong cell drives it and one buffer input and a short wire load it
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Phase, reset and scan land on or leave from one register near the north edge
[[timing.port]]
name = "fabric_phase"
input_ns = [0.0, 3.5]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Shift mode keeps the functional budgets on the data ports
[[timing.port]]
name = "seg_*"
modes = ["shift"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = "cov_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "fb_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location after synthesis"

# Interface rules that leave ports constant or unread
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the responses are OKAY (0) or SLVERR (2), so bit 0 is always low"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are word-aligned and address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["seg_data[105]", "seg_data[106]", "seg_data[107]", "seg_data[108]", "seg_data[109]", "seg_data[110]", "seg_data[111]"]
reason = "bits 111:105 of a segment word are reserved and ignored"

# Release 1.4 targets that sign-off measures
[[goal]]
figure = "clock_arrival_clk_func_slow_1p08V_125C_ns"
max = 2.5

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.05

[[goal]]
figure = "clock_power_mw"
max = 17.5

[[goal]]
figure = "power_mw"
max = 160.0

[[goal]]
figure = "placed_cells"
max = 25682
