source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROUND_RESULTS)/6_1_fill.odb

# The extraction rewrites the wires that it reads (the router's minimum-area
# patches go), and kept wires then reach the router as non-orthogonal
# segments (DRT-1010). The parasitics are therefore extracted in a session of
# their own (FIX_STEP=extract), and the repair reads them from the SPEF.
if { $::env(FIX_STEP) eq "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/fix_start.spef
  exit
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# the platform's cells that repair must not use (GRT-0029 on a probe cell)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The closure round repairs slew and capacitance before its full route, and
# its antenna rounds route some nets again after that, so a net can leave the
# round near or over a limit. In rel-5's base the round's own report read
# record/_233_ at 1.63 ns of slew against 1.49 and sign-off at 1.522 against
# 1.486, while an extraction of the written database read no pin over. This
# step therefore repairs every net that comes within the round's margin of a
# limit on the written database's extracted parasitics: drivers are sized or
# buffered, only new and resized cells are placed, and only their nets are
# routed again, with the antenna rounds and fill after them.
define_process_corner -ext_model_index 0 X
read_spef $::env(RESULTS_DIR)/fix_start.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

remove_fillers
global_route -start_incremental
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin $::env(CLOSURE_MARGIN) -cap_margin $::env(CLOSURE_MARGIN) -verbose

# new and resized cells are placed, every other cell stays
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "closure fix: [llength $changed] cells new or resized: [join [lmap inst $changed { $inst getName }] { }]"
source $::env(HOOKS)/padding.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# the wires of every net of a changed cell are routed again
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "closure fix: wires of $rerouted more nets removed (the incremental global route drops those it routes)"

source $::env(HOOKS)/route_tail.tcl
route_and_fill $::env(REPORTS_DIR)/fix_drc.rpt $::env(REPORTS_DIR)/fix_antennas.log
report_round
