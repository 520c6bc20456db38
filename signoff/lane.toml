include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[vars]
results = "build/lane/results/asap7/lane/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/lane/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lane/lane_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched by location after global placement, and the RTL ties scan_out low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["anc_hi", "pix_last"]
reason = "rows are numbered over the layer, so the window check needs only the footprint's lowest row and the write front needs no frame marker; the bus is shared with the other lanes, which take the same wires"

[[allow]]
what = "unread_input"
names = ["cfg_data[31]", "cfg_data[30]", "cfg_data[29]", "cfg_data[28]", "cfg_data[27]", "cfg_data[26]", "cfg_data[25]", "cfg_data[24]", "cfg_data[23]", "cfg_data[22]", "cfg_data[21]", "cfg_data[20]", "cfg_data[19]", "cfg_data[18]", "cfg_data[17]", "cfg_data[16]", "cfg_data[15]", "cfg_data[14]", "cfg_data[13]", "cfg_data[12]", "cfg_data[11]"]
reason = "the lane's settings (ROWS, FRAMES, LANE_BASE) are at most 11 bits wide; the configuration bus is 32 bits for the front end's coefficients"
