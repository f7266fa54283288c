include = "signoff/pmu_top_d1.limits.toml"
design = "designs/pmu_top_d1.json"
patience = 4

# D1 is a metal-only ECO of the routed D0 top on the eight D0 partitions.
[vars]
part_views = "build/pmu_part_d0/routed"

# The reference is the D1 RTL synthesized with C0's settings.
[files]
synth = "build/synth_pmu_top_d1/pmu_top.v"
def = "build/pmu_top_d1/final.def"
gds = "build/pmu_top_d1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pmu_top_c0.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pmu_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "pmu_part"
lef = "$part_views/pmu_part.lef"
gds = "build/pmu_part_d0/final.gds"
lib = { slow = "$part_views/pmu_part_SS.lib", typical = "$part_views/pmu_part_TT.lib", fast = "$part_views/pmu_part_FF.lib" }

# The ECO rewires D0's spare cells in the metal and via layers alone, so
# every cell, fill cell and clock tree cell stands as in the routed D0 top.
[frozen]
start = "build/pmu_top_d0/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "D1 is a metal-only change of the routed D0 top, made with D0's spare cells"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Shift mode keeps the functional budgets on the functional ports, as its SDC
# does. The chains get a fifth of the 10 ns shift period at either end.
[[timing.port]]
name = "slot_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "event_*"
modes = ["shift"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "occ_*"
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
modes = ["shift"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["shift"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "irq*"
modes = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# Shift mode bypasses the reset synchronizers, so it comes first for the
# resets.
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers and both resets are held high while the chains shift"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request$*"]
reason = "request level from the register side into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_access.done$*"]
reason = "done level from the core side into a two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regport.request_write$*", "u_regport.request_address*", "u_regport.request_data*"]
reason = "held while the request is up and loaded by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_access.read_data*"]
reason = "held while done is up and loaded by the register side only after the synchronized done"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "scan_en holds every partition flop on its functional input, so the chain inputs reach no register in functional mode"

[[allow]]
what = "unread_input"
names = ["slot_dis_status[4]", "slot_dis_status[5]", "slot_dis_status[6]",
    "slot_dis_status[12]", "slot_dis_status[13]", "slot_dis_status[14]",
    "slot_dis_status[20]", "slot_dis_status[21]", "slot_dis_status[22]",
    "slot_dis_status[28]", "slot_dis_status[29]", "slot_dis_status[30]",
    "slot_dis_status[36]", "slot_dis_status[37]", "slot_dis_status[38]",
    "slot_dis_status[44]", "slot_dis_status[45]", "slot_dis_status[46]",
    "slot_dis_status[52]", "slot_dis_status[53]", "slot_dis_status[54]",
    "slot_dis_status[60]", "slot_dis_status[61]", "slot_dis_status[62]",
    "slot_iss_status[4]", "slot_iss_status[5]", "slot_iss_status[6]",
    "slot_iss_status[12]", "slot_iss_status[13]", "slot_iss_status[14]",
    "slot_iss_status[20]", "slot_iss_status[21]", "slot_iss_status[22]",
    "slot_iss_status[28]", "slot_iss_status[29]", "slot_iss_status[30]",
    "slot_iss_status[36]", "slot_iss_status[37]", "slot_iss_status[38]",
    "slot_iss_status[44]", "slot_iss_status[45]", "slot_iss_status[46]",
    "slot_iss_status[52]", "slot_iss_status[53]", "slot_iss_status[54]",
    "slot_iss_status[60]", "slot_iss_status[61]", "slot_iss_status[62]",
    "slot_ret_status[4]", "slot_ret_status[5]", "slot_ret_status[6]",
    "slot_ret_status[12]", "slot_ret_status[13]", "slot_ret_status[14]",
    "slot_ret_status[20]", "slot_ret_status[21]", "slot_ret_status[22]",
    "slot_ret_status[28]", "slot_ret_status[29]", "slot_ret_status[30]",
    "slot_ret_status[36]", "slot_ret_status[37]", "slot_ret_status[38]",
    "slot_ret_status[44]", "slot_ret_status[45]", "slot_ret_status[46]",
    "slot_ret_status[52]", "slot_ret_status[53]", "slot_ret_status[54]",
    "slot_ret_status[60]", "slot_ret_status[61]", "slot_ret_status[62]"]
reason = "status bits 6:4 of each slot carry no meaning for accounting and are left unread"
