# Hand-off views of the closed block, one corner a session: with several
# corners loaded, a fast view gets the slow corner's clock-to-output.
#   HANDOFF_CORNER  ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95
#   HANDOFF_DIR     folder for the views
#   HANDOFF_MODE    func or shift: write that mode's resolved SDC instead
# The views are written from the closure round's database and its extracted
# parasitics (the flow's one extraction rule set). The Liberty views leave
# out the ports' driving cells of the constraints, since the chip's own
# drivers replace them.
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out

read_db $::env(RESULTS_DIR)/6_final.odb
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(VIEWS)/$::env(SRAM_MASTER).lib

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_spef $::env(RESULTS_DIR)/6_final.spef

if { [info exists ::env(HANDOFF_MODE)] } {
  # the mode's constraints with every port budget resolved against this
  # layout's clock arrival, and with the ports' driving cells
  read_sdc $::env(PROJECT_DIR)/constraints/$::env(HANDOFF_MODE).sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 4 $out/$::env(DESIGN_NAME)_$::env(HANDOFF_MODE).sdc
} else {
  set ::ixia_no_port_drivers 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  # the chip's clock tree supplies the source latency
  set_clock_latency -source 0 [all_clocks]
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out/$::env(DESIGN_NAME)_$corner.lib
  if { $corner eq "tt_025C_1v80" } {
    write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
  }
}
