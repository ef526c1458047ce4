# the SRAMs' clock pins join their banks' branches of the tree
ixia_clock::hang_sram_pins

# port budgets count from the built tree, so the constraints are read again
# and the flow's repair (held back by SKIP_CTS_REPAIR_TIMING) runs here
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3
repair_timing_helper

source $::env(HOOKS)/padding.tcl
detailed_placement
check_placement -verbose
