set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode holds the scan enable high and bypasses the reset synchronizers,
# so every register takes its scan input and the resets act directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# SCAN CHAINS (clk: 0 to 34, reg_clk: 35)
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival reg_clk]

set core_scan_in [get_ports {scan_in[*]}]
set core_scan_out [get_ports {scan_out[*]}]
set core_scan_in [lsearch -all -inline -not -exact $core_scan_in [get_ports {scan_in[35]}]]
set core_scan_out [lsearch -all -inline -not -exact $core_scan_out [get_ports {scan_out[35]}]]

set_input_delay {*}$core_clock -max 2000 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 2000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

set_input_delay {*}$port_clock -max 2000 [get_ports {scan_in[35]}]
set_input_delay {*}$port_clock -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$port_clock -max 2000 [get_ports {scan_out[35]}]
set_output_delay {*}$port_clock -min 0 [get_ports {scan_out[35]}]

# CORE INTERFACE (clk)
# The functional ports keep their functional budgets.
set_input_delay {*}$core_clock -max 450 [get_ports slot_*]
set_input_delay {*}$core_clock -min 0 [get_ports slot_*]
set_input_delay {*}$core_clock -max 500 [get_ports event_*]
set_input_delay {*}$core_clock -min 0 [get_ports event_*]
set_input_delay {*}$core_clock -max 550 [get_ports occ_*]
set_input_delay {*}$core_clock -min 0 [get_ports occ_*]

set_output_delay {*}$core_clock -max 500 [get_ports irq*]
set_output_delay {*}$core_clock -min 0 [get_ports irq*]

# REGISTER PORT (reg_clk)
set port_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set port_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay {*}$port_clock -max 1600 $port_inputs
set_input_delay {*}$port_clock -min 0 $port_inputs
set_output_delay {*}$port_clock -max 1600 $port_outputs
set_output_delay {*}$port_clock -min 0 $port_outputs

# ASYNCHRONOUS RESETS
# With the synchronizers bypassed, each reset pin drives the synchronous reset
# of every register in its domains. It still has no relation to the clocks, so
# its reach is bounded as in functional mode.
set_max_delay -ignore_clock_latency 2000 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CLOCK DOMAIN CROSSINGS
# The handshake between the two clocks is the functional one and keeps its
# functional bound. No scan chain crosses between them.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
