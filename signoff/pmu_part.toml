include = "signoff/pmu_part.limits.toml"
design = "designs/pmu_part.json"

[files]
synth = "build/synth_pmu_part/pmu_part.v"
def = "build/pmu_part/final.def"
gds = "build/pmu_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pmu_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmu_part.shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# Budgets of the partition's ports, from the top's fan-out and gather stages.
# Shift mode is held to the same budgets, drivers and loads, because its SDC
# keeps the functional delays on every port.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
