set_units -time ps -capacitance fF

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so it gets twice the on-chip variation.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x28]

# MODE
# Shift mode holds the scan enable high: every flop takes its scan input and
# the clock gate passes every edge through its test enable.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# BUDGETS FROM THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# SCAN CHAINS
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 580 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# Their values do not matter while shifting, but they keep the functional
# budgets of revision C0 so that no path is left without a constraint.
set inputs [get_ports {req_sel req_write req_control req_index* req_wdata*}]
set_input_delay {*}$outside -max 500 $inputs
set_input_delay {*}$outside -min 0 $inputs

set control [get_ports {rst_n thread_id* thread_enable}]
set_input_delay {*}$outside -max 700 $control
set_input_delay {*}$outside -min 0 $control

set fanout [get_ports {slot_cat* slot_thread* slot_count* event_code* event_thread* event_count* cycle_count*}]
set_input_delay {*}$outside -max 680 $fanout
set_input_delay {*}$outside -min 0 $fanout

set outputs [get_ports {rsp_valid rsp_data* irq}]
set_output_delay {*}$outside -max 580 $outputs
set_output_delay {*}$outside -min 0 $outputs
set_output_delay {*}$outside -max 630 [get_ports init_busy]
set_output_delay {*}$outside -min 0 [get_ports init_busy]
