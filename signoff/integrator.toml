include = ["signoff/integrator.limits.toml", "flow/integrator/bumps.toml"]
design = "designs/integrator.json"
patience = 4

[vars]
lane_views = "build/lane/views"
frontend_views = "build/frontend/views"
lane_gds = "build/lane/results/asap7/lane/base/6_final.gds"
frontend_gds = "build/frontend/results/asap7/frontend/base/6_final.gds"
results = "build/integrator/results/asap7/integrator/base"
layout = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$layout.odb"
gds = "$results/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "lane"
lef = "$lane_views/lane.lef"
gds = "$lane_gds"
lib = { slow = "$lane_views/lane_slow.lib", typical = "$lane_views/lane_typical.lib", fast = "$lane_views/lane_fast.lib" }

[[macro]]
name = "frontend"
lef = "$frontend_views/frontend.lef"
gds = "$frontend_gds"
lib = { slow = "$frontend_views/frontend_slow.lib", typical = "$frontend_views/frontend_typical.lib", fast = "$frontend_views/frontend_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["flow/integrator/integrator_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/integrator/integrator_shift.sdc"]

# PORT BUDGETS
# Budgets for the scan ports, and for every port while shifting
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "scan_in[11]"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[11]"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ing_*"
modes = ["shift"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 0.380]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]",
         "axi_awlen", "axi_awsize", "axi_awburst", "axi_awlock", "axi_awcache", "axi_awprot", "axi_awqos", "axi_wstrb",
         "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
         "axi_arlen", "axi_arsize", "axi_arburst", "axi_arlock", "axi_arcache", "axi_arprot", "axi_arqos", "axi_arid"]
reason = "every AXI4 burst is two 256-bit beats at a 64-byte aligned address, incrementing, normal, modifiable and bufferable, unprivileged and with every byte written, so these fields are tied in the RTL; every read uses ID 0, so that beats return in request order"

[[allow]]
what = "unread_input"
names = ["axi_rlast", "axi_rid"]
reason = "read bursts have a fixed length of two beats and all use ID 0, so the mover routes each beat by the order of its requests and each lane's fill buffer pairs the beats itself"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, and the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
reason = "asynchronous reset inputs, each taken through oti_reset_sync into both clock domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.request_toggle", "u_crossing.acknowledge_toggle", "u_crossing.sample_toggle", "u_crossing.sample_taken"]
reason = "request and acknowledge toggles of the APB handshake, and the ask and return toggles of the status sample, each through its own oti_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.g_byte*", "u_regfile.mask_rows", "u_regfile.offset_index", "u_regfile.command_*", "u_crossing.acknowledge_error", "u_crossing.reply_status", "u_crossing.status_held"]
reason = "held data: the register file holds the configuration and command from the request toggle until the acknowledge, and the core loads it on the synchronized request; the error bit and the status of a reply are written with the acknowledge toggle, which a core reset does not clear, and are read after the synchronized acknowledge; the core copies all STATUS and enable bits into status_held in one clk cycle on the synchronized ask toggle and keeps them until the APB half has read them after the synchronized return toggle and asked again"
