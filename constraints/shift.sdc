create_clock -name clk -period 50 [get_ports clk]
create_clock -name ring_clk -period 50 [get_ports ring_clk]

# every chain shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# port resets bypass the reset synchronizers, srams deselected
set_case_analysis 1 [get_ports scan_mode]

set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/environment.tcl
source $constraints_dir/interfaces.tcl
source $constraints_dir/crossings.tcl
