include = "signoff/frontend.limits.toml"
design = "designs/frontend.json"

[vars]
results = "build/frontend/results/asap7/frontend/base"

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
sdc = ["flow/frontend/frontend_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/frontend/frontend_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "ing_*"
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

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
names = ["ing_data[15]", "ing_data[14]", "ing_data[13]", "ing_data[12]", "ing_data[31]", "ing_data[30]", "ing_data[29]", "ing_data[28]", "ing_data[47]", "ing_data[46]", "ing_data[45]", "ing_data[44]", "ing_data[63]", "ing_data[62]", "ing_data[61]", "ing_data[60]"]
reason = "each pixel is 12 bits in a 16-bit field of the ingress beat, and the interface leaves the top four bits of every field unused"
