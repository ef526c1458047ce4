source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# each bank's saturation event beside its read-increment-write loop
foreach pin [get_pins -hierarchical */sat_event*/D] {
  report_checks -to $pin -path_delay max -scenes slow -format end -digits 3
}
report_checks -to [get_pins -hierarchical */sat_event*/D] -path_delay max -scenes slow -digits 3

# the loop itself: the bank's words in flight
report_checks -to [get_pins -hierarchical */word_3*/D] -path_delay max -scenes slow -format end \
  -group_path_count 8 -digits 3

# the flag and its snapshot bit, where the stepping has them
set flag [get_cells -quiet spare_ring_flop_0]
if { [llength $flag] } {
  report_checks -to [get_pins spare_ring_flop_0/D] -path_delay max -scenes slow -fields {slew cap fanout} -digits 3
  report_checks -to [get_pins spare_ring_flop_0/D] -path_delay min -scenes fast -format end -digits 3
  report_checks -to [get_pins spare_ring_enable_flop/D] -path_delay max -scenes slow -format end -digits 3
  report_checks -to [get_pins spare_ring_enable_flop/D] -path_delay min -scenes fast -format end -digits 3
}
