include = "signoff/pmu_part_b0.limits.toml"
design = "designs/pmu_part.json"

[files]
synth = "build/synth_pmu_part/pmu_part.v"
def = "build/pmu_part_b0/final.def"
gds = "build/pmu_part_b0/final.gds"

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

# B0 lays out the A0 netlist in the shorter outline. Its chains are stitched
# in the A0 order and its repairs only size and buffer, so against the A0
# placement's start (scan flops swapped in and stitched, no repair yet) only
# sizes and buffers may differ, and the pins keep their A0 order.
[frozen]
start = "build/pmu_part/global_place.def"
keep = ["logic", "pin_order"]
