# Hand-off views of the closed block, one corner a session: with several
# corners loaded, a fast view gets the slow corner's clock-to-output.
#   HANDOFF_CORNER  ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95
#   HANDOFF_DIR     folder for the views
# The views are written from the closure round's database and its extracted
# parasitics (the flow's one extraction rule set). The ports' driving cells
# of the constraints are left out, since the chip's own drivers replace them.
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out

read_db $::env(RESULTS_DIR)/6_final.odb
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(VIEWS)/$::env(SRAM_MASTER).lib

set ::clock_tree_built 1
set ::ixia_no_port_drivers 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FLOW_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
# the chip's clock tree supplies the source latency
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out/$::env(DESIGN_NAME)_$corner.lib

if { $corner eq "tt_025C_1v80" } {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
