set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode holds the scan enable and the reset bypass low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# CORE INTERFACE (clk)
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set_input_delay {*}$core_clock -max 450 [get_ports slot_*]
set_input_delay {*}$core_clock -min 0 [get_ports slot_*]
set_input_delay {*}$core_clock -max 500 [get_ports event_*]
set_input_delay {*}$core_clock -min 0 [get_ports event_*]
set_input_delay {*}$core_clock -max 550 [get_ports occ_*]
set_input_delay {*}$core_clock -min 0 [get_ports occ_*]

set_output_delay {*}$core_clock -max 500 [get_ports irq*]
set_output_delay {*}$core_clock -min 0 [get_ports irq*]

# REGISTER PORT (reg_clk)
set port_clock [at_mean_arrival reg_clk]
set port_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set port_outputs [get_ports {reg_ack reg_rdata*}]

set_input_delay {*}$port_clock -max 1600 $port_inputs
set_input_delay {*}$port_clock -min 0 $port_inputs
set_output_delay {*}$port_clock -max 1600 $port_outputs
set_output_delay {*}$port_clock -min 0 $port_outputs

# ASYNCHRONOUS RESETS
# Both resets are asserted with no relation to either clock and released
# through a synchronizer in each domain, so only their reach is bounded. The
# bypass mux that test_mode holds off still leaves gate-level paths from the
# pins to register inputs. Two core periods bring an assertion to every
# synchronizer, and over those paths, well inside the 12 ns minimum reset.
set_max_delay -ignore_clock_latency 1818 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CLOCK DOMAIN CROSSINGS
# Register side to core: the request level into its two-flop synchronizer,
# and the held address, write strobe and write data that the core loads once
# it sees the synchronized request. The core samples the held values no
# earlier than the third core edge after the request rises, so a 909 ps bound
# leaves them a full core cycle to settle inside the two-cycle window.
set_max_delay -ignore_clock_latency 909 -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Core to register side: the done level into its synchronizer, and the read
# register that the register side loads after it sees the synchronized done.
# The same 909 ps is under a quarter of one register-port period, against a
# window of two.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# SCAN PORTS
# The scan ports carry nothing in functional mode, where scan_en holds every
# register on its functional input. They are only bounded here, at half the
# register-port period, and timed against the shift clocks in shift mode.
set_max_delay -ignore_clock_latency 2000 -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency 2000 -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
