kind = "block"
kit = "asap7"
cells = 22000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "slot_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "event_*"
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "occ_*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "irq*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_slots_per_cycle"
min = 24

[[goal]]
figure = "bench_events_per_cycle"
min = 16

[[goal]]
figure = "die_area_um2"
max = 82725
