include = "signoff/merge.limits.toml"
design = "designs/merge.json"

[files]
synth = "build/merge/synth.v"
def = "build/merge/final.def"
gds = "build/merge/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/merge_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/merge_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

# PORT BUDGETS
# Every partition port is a flop at both ends; the top's side takes 60% of the period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0943]
output_ns = [0.0, 0.0943]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4715]
output_ns = [0.0, 0.4715]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axi_awid", "m_axi_awsize", "m_axi_awburst", "m_axi_awlock"]
reason = "one ID, 16-byte beats, INCR bursts and no exclusive access, as the specification fixes them"

[[allow]]
what = "unread_input"
names = ["cam0_row_valid", "cam1_row_valid", "cam2_row_valid", "cam3_row_valid", "cam0_tag_data", "cam1_tag_data", "cam2_tag_data", "cam3_tag_data", "m_axi_bid", "test_mode"]
reason = "rows arrive at a fixed latency after their grant, so row_valid is only asserted on; host time bits 63:48 of a tag are neither compared nor sent; there is one write ID; the clock gates take scan_en, not test_mode"
