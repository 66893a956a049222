include = "signoff/hymettus.limits.toml"
design = "designs/hymettus.json"
patience = 3

[files]
synth = "build/hymettus/synth.v"
def = "build/hymettus/eco.def"
gds = "build/hymettus/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "camera"
lef = "build/camera/camera.lef"
gds = "build/camera/final.gds"
lib = { slow = "build/camera/camera_SS.lib", typical = "build/camera/camera_TT.lib", fast = "build/camera/camera_FF.lib" }
report = "build/signoff/camera/report.json"

[[macro]]
name = "merge"
lef = "build/merge/merge.lef"
gds = "build/merge/final.gds"
lib = { slow = "build/merge/merge_SS.lib", typical = "build/merge/merge_TT.lib", fast = "build/merge/merge_FF.lib" }
report = "build/signoff/merge/report.json"

[[mode]]
name = "func"
sdc = ["constraints/hymettus_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hymettus_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

# PORT BUDGETS
# Scan ports in functional mode reach only scan inputs that the enable holds off.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0943]
output_ns = [0.0, 0.0943]

# The link's ready goes to the same neighbour as its data.
[[timing.port]]
name = "link*_tready"
modes = ["func"]
output_ns = [0.0, 0.380]

# The interrupt is read by the host over the same distance as the register port.
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.850]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot", "s_axil_wstrb"]
reason = "registers are whole 32-bit words, so the byte address bits and strobes are ignored, and the register file has no protected region"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ts_rst_n"]
reason = "asynchronous reset pins, each brought into its domain by a two-stage synchronizer before the registered reset tree"

[[crossing]]
scheme = "synchroniser"
from = ["encoder_a", "encoder_b", "encoder_index"]
reason = "asynchronous encoder pins, each through a two-stage synchronizer ahead of the glitch filter"

[[crossing]]
scheme = "synchroniser"
from = ["u_time_counter.time_gray", "u_time_counter.time_valid"]
reason = "host time crosses from ts_clk to core_clk as a registered Gray copy with time_valid beside it, one two-stage synchronizer per bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_time_request.request_toggle", "u_time_request.armed", "u_time_counter.acknowledge_toggle"]
reason = "the time-load request and its acknowledge cross between cfg_clk and ts_clk as toggles through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_time_request.load_value"]
reason = "the load value is held in the cfg domain from the request until the acknowledge, and the ts domain takes it only on the synchronized request toggle"

[[crossing]]
scheme = "static"
from = ["u_merge.m_axi_awid", "u_merge.m_axi_awsize", "u_merge.m_axi_awburst", "u_merge.m_axi_awlock"]
reason = "tied outputs of the merge (one ID, 16-byte beats, INCR, no exclusive access); its timing view gives them no clock"
