# CAPTURE MODE
# The tester's stuck-at capture: both clocks at the shift period, test_mode high as in shift, and scan_en
# timed as an input of its own as it falls after the last shift edge and rises before the next shift. Every
# functional path is timed at the shift period, the paths between the clocks with their hold, and every scan
# enable pin against both clocks.

# CLOCKS
set core_period 40.0
set apb_period 40.0

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports pclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# The reset synchronizers are bypassed and the SRAMs are disabled, as in shift; scan_en is left free.
set_case_analysis 1 [get_ports test_mode]

# DESIGN RULES
set_max_fanout 8 [current_design]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORTS
source [file join [file dirname [info script]] common.tcl]

# RESETS
# The tester drives both resets, which the bypass takes straight to the registers, as in shift.
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$apb_outside -max $apb_scan_budget [get_ports presetn]
set_input_delay {*}$apb_outside -min 0.0 [get_ports presetn]

# SCAN ENABLE
# One tester pin switches the registers of both clocks, which run in phase at the shift period, so it is
# timed from each clock with a quarter of the period, like the scan inputs.
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb_outside -max $apb_scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0.0 -add_delay [get_ports scan_en]
