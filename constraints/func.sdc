# CLOCKS
# The speed grade runs the core at 148.5 MHz. The 118.8 MHz grade's sign-off sets CORE_PERIOD_NS to 8.417.
set core_period 6.734
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
}
set apb_period 20.0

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
# Scan shift and the test bypasses are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DESIGN RULES
set_max_fanout 8 [current_design]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORTS
source [file join [file dirname [info script]] common.tcl]

# CROSSINGS
# The two clocks are asynchronous in functional operation alone. In the test modes they run in phase, and
# the same paths are timed as ordinary paths, hold included.

# APB TO CORE
# Synchronizer first stages, and the data that their handshakes hold still while the core samples it:
# the configuration set, the update bit and the debug window address. Each is bounded to one core period
# so that the held data settles well inside the handshake's two-cycle margin.
set core_capture [get_cells {
  u_apb.u_cdc.u_sync_*.meta*
  u_apb.u_cdc.rows_shadow*
  u_apb.u_cdc.filter_shadow*
  u_apb.u_cdc.peak_shadow*
  u_apb.u_cdc.updated*
  u_apb.u_cdc.dbg_macro*
  u_apb.u_cdc.dbg_addr*
}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to $core_capture
set_false_path -hold -from [get_clocks apb_clk] -to $core_capture

# CORE TO APB
# Synchronizer first stages, the status snapshot and the debug read word, each held by its handshake.
set apb_capture [get_cells {
  u_apb.u_sync_*.meta*
  u_apb.reg_status*
  u_apb.reg_last*
  u_apb.apb_prdata*
}]
set_max_delay $apb_period -ignore_clock_latency -from [get_clocks core_clk] -to $apb_capture
set_false_path -hold -from [get_clocks core_clk] -to $apb_capture

# RESETS
# Both resets are asserted asynchronously and released through a synchronizer, so each is bounded to one
# period of its domain and has no removal check. The input delay only keeps the port from counting as
# unconstrained, and the bound replaces it.
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_input_delay 0.0 -clock apb_clk [get_ports presetn]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
