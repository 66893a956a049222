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
# Every partition port is a flop at both ends; the top's side takes 50% of the period.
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
names = ["m_axi_awid", "m_axi_awsize", "m_axi_awburst", "m_axi_awlock", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "one ID, 16-byte beats, INCR bursts of at most 16 beats and no exclusive access, as the specification fixes them"

[[allow]]
what = "unread_input"
names = ["cam0_row_valid", "cam1_row_valid", "cam2_row_valid", "cam3_row_valid", "cam0_tag_data[48]", "cam0_tag_data[49]", "cam0_tag_data[50]", "cam0_tag_data[51]", "cam0_tag_data[52]", "cam0_tag_data[53]", "cam0_tag_data[54]", "cam0_tag_data[55]", "cam0_tag_data[56]", "cam0_tag_data[57]", "cam0_tag_data[58]", "cam0_tag_data[59]", "cam0_tag_data[60]", "cam0_tag_data[61]", "cam0_tag_data[62]", "cam0_tag_data[63]", "cam1_tag_data[48]", "cam1_tag_data[49]", "cam1_tag_data[50]", "cam1_tag_data[51]", "cam1_tag_data[52]", "cam1_tag_data[53]", "cam1_tag_data[54]", "cam1_tag_data[55]", "cam1_tag_data[56]", "cam1_tag_data[57]", "cam1_tag_data[58]", "cam1_tag_data[59]", "cam1_tag_data[60]", "cam1_tag_data[61]", "cam1_tag_data[62]", "cam1_tag_data[63]", "cam2_tag_data[48]", "cam2_tag_data[49]", "cam2_tag_data[50]", "cam2_tag_data[51]", "cam2_tag_data[52]", "cam2_tag_data[53]", "cam2_tag_data[54]", "cam2_tag_data[55]", "cam2_tag_data[56]", "cam2_tag_data[57]", "cam2_tag_data[58]", "cam2_tag_data[59]", "cam2_tag_data[60]", "cam2_tag_data[61]", "cam2_tag_data[62]", "cam2_tag_data[63]", "cam3_tag_data[48]", "cam3_tag_data[49]", "cam3_tag_data[50]", "cam3_tag_data[51]", "cam3_tag_data[52]", "cam3_tag_data[53]", "cam3_tag_data[54]", "cam3_tag_data[55]", "cam3_tag_data[56]", "cam3_tag_data[57]", "cam3_tag_data[58]", "cam3_tag_data[59]", "cam3_tag_data[60]", "cam3_tag_data[61]", "cam3_tag_data[62]", "cam3_tag_data[63]", "m_axi_bid", "test_mode"]
reason = "rows arrive at a fixed latency after their grant, so row_valid is only asserted on; host time bits 63:48 of a tag are neither compared nor sent; there is one write ID; the clock gates take scan_en, not test_mode"
