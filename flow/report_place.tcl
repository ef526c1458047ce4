source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# worst endpoints of each group, then the worst core paths in full
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 3
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 200 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 3
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 3 \
  -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# a global route without repair, for congestion only
if { [info exists ::env(CONGESTION)] } {
  source $::env(HOOKS)/global_route.tcl
  file delete $::env(REPORTS_DIR)/place_congestion.rpt
  global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
}
