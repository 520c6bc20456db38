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
