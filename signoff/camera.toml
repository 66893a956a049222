include = "signoff/camera.limits.toml"
design = "designs/camera.json"

[files]
synth = "build/camera/synth.v"
def = "build/camera/final.def"
gds = "build/camera/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/camera_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/camera_shift.sdc"]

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
what = "unread_input"
names = ["link_tkeep", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]", "test_mode"]
reason = "tkeep is carried on the link but the line length comes from the header; camera registers are at most 14 bits wide, so reg_wdata[31:14] is never stored; test_mode has no use inside the camera, whose clock gates take scan_en"
