include = "signoff/hymettus.limits.toml"
design = "designs/hymettus.json"
patience = 3

[files]
synth = "build/hymettus/synth.v"
def = "build/hymettus/final.def"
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
