set_units -time ps -capacitance fF

# CLOCK
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so it gets twice the on-chip variation.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x28]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x28]

# MODE
# Functional mode holds the scan enable low, so the clock gate follows its
# enable and the scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# BUDGETS FROM THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# BUDGETS OF REVISION C0
# Each port group's budget lies between what the placed C0 top needs at the
# partition pins and what the C0 partition needs inside, so that the two
# shares add up to the 909 ps period with room left on both sides (the
# plan's "Revision C0", step 2; runs/c0-budgets.rst gives the figures). The
# fan-out goes straight into input registers at the pins.

# CONTROL FROM THE TOP
set control [get_ports {rst_n thread_id* thread_enable}]
set_input_delay {*}$outside -max 700 $control
set_input_delay {*}$outside -min 0 $control

# CLASSIFIER FAN-OUT
set fanout [get_ports {slot_cat* slot_thread* slot_count* event_code* event_thread* event_count* cycle_count*}]
set_input_delay {*}$outside -max 680 $fanout
set_input_delay {*}$outside -min 0 $fanout

# REQUEST AND RESPONSE
set request [get_ports {req_sel req_write req_control req_index* req_wdata*}]
set_input_delay {*}$outside -max 500 $request
set_input_delay {*}$outside -min 0 $request

set response [get_ports {rsp_valid rsp_data* irq}]
set_output_delay {*}$outside -max 580 $response
set_output_delay {*}$outside -min 0 $response

# The top's start of an access waits for init_busy of all eight partitions.
set_output_delay {*}$outside -max 630 [get_ports init_busy]
set_output_delay {*}$outside -min 0 [get_ports init_busy]

# SCAN PORTS
# The chains are stitched in the layout and only carry data in shift mode.
# They are given the same budgets here, so that every port stays constrained.
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 580 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
