source /opt/signoff/sdc.tcl

# Port budgets are shares of their clock's period, so that shift mode keeps
# the functional proportions. In functional mode they come to 5.0 ns (photon
# input), 6.25 ns (telemetry and record), 40 ns (ring) and 2.5 or 20 ns (scan).
set core_period [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# photon input
set core_edge [at_mean_arrival clk]
set tag_budget [expr {0.4 * $core_period}]
set tag_inputs [get_ports {tag_valid tag_data[*]}]
set_input_delay {*}$core_edge -max $tag_budget $tag_inputs
set_input_delay {*}$core_edge -min 0.0 $tag_inputs
set_output_delay {*}$core_edge -max $tag_budget [get_ports tag_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports tag_ready]

# telemetry stream and surface record
set record_budget [expr {0.5 * $core_period}]
set record_inputs [get_ports {tlm_ready srf_ready}]
set record_outputs [get_ports {tlm_valid tlm_data[*] srf_valid srf_data[*]}]
set_input_delay {*}$core_edge -max $record_budget $record_inputs
set_input_delay {*}$core_edge -min 0.0 $record_inputs
set_output_delay {*}$core_edge -max $record_budget $record_outputs
set_output_delay {*}$core_edge -min 0.0 $record_outputs

# register ring
set ring_edge [at_mean_arrival ring_clk]
set ring_budget [expr {0.4 * $ring_period}]
set ring_inputs [get_ports {ring_en ring_cap ring_upd ring_sdi}]
set_input_delay {*}$ring_edge -max $ring_budget $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max $ring_budget [get_ports ring_sdo]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_sdo]

# scan chains and test controls
set core_scan_budget [expr {0.2 * $core_period}]
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs

set ring_scan_budget [expr {0.2 * $ring_period}]
set_input_delay {*}$ring_edge -max $ring_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_edge -max $ring_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[8]}]
