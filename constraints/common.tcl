# PIXEL STREAM
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set pixel_inputs [get_ports {pix_tdata* pix_tvalid pix_tuser pix_tlast}]
set_input_delay {*}$core_outside -max 3.4 $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs
set_output_delay {*}$core_outside -max 3.4 [get_ports pix_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports pix_tready]

# RECORD STREAM
set record_outputs [get_ports {rec_tdata* rec_tvalid rec_tlast}]
set_input_delay {*}$core_outside -max 4.6 [get_ports rec_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rec_tready]
set_output_delay {*}$core_outside -max 4.6 $record_outputs
set_output_delay {*}$core_outside -min 0.0 $record_outputs

# APB
set apb_outside [at_mean_arrival apb_clk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# SCAN PORTS
# Chains 0 to 6 shift on the core clock and chain 7 on the APB clock. Their ports take a quarter of the
# period in every mode.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_budget [expr {$core_period / 4}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

set apb_scan_budget [expr {$apb_period / 4}]
set_input_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[7]}]
