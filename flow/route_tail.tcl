# detailed route, antenna rounds, fill, then the database; the database is
# written before the extraction, which drops the router's minimum-area patches
proc route_and_fill { drc_report antenna_report } {
  set_propagated_clock [all_clocks]
  detailed_route -output_drc $drc_report -verbose 1
  set round 0
  while { [check_antennas] > 0 && $round < 3 } {
    repair_antennas
    detailed_route -output_drc $drc_report -verbose 1
    incr round
  }
  check_antennas -report_file $antenna_report

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}

# figures of the round from extracted parasitics
proc report_round { } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
