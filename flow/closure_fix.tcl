source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROUND_RESULTS)/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# the platform's cells that repair must not use (GRT-0029 on a probe cell)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The closure round repairs slew and capacitance before its full route, and
# its antenna rounds route some nets again after that, so a net can leave the
# round over a limit (in rel-5's base record/_233_, 1.63 ns of slew against
# 1.49). This step reads the round's database with extracted parasitics and
# repairs only the nets with a pin over its slew or capacitance limit: their
# drivers are sized or buffered with the round's margin, every other net is
# held, only new and resized cells are placed, and only their nets are routed
# again. Without such a pin the database passes through unchanged.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/fix_start.spef
read_spef $::env(RESULTS_DIR)/fix_start.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set violators $::env(REPORTS_DIR)/fix_violators.rpt
sta::redirect_file_begin $violators
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
set open_nets [dict create]
set file [open $violators]
while { [gets $file line] >= 0 } {
  if { ![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] } {
    continue
  }
  set cut [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr { $cut - 1 }]]]
  if { $cut < 0 || $inst eq "NULL" } {
    utl::error ORD 9101 "closure fix: pin $pin of the violators is not an instance pin"
  }
  set iterm [$inst findITerm [string range $pin [expr { $cut + 1 }] end]]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error ORD 9102 "closure fix: pin $pin has no net"
  }
  dict set open_nets [[$iterm getNet] getName] [$iterm getNet]
}
close $file
utl::report "closure fix: [dict size $open_nets] nets with a pin over a limit: [dict keys $open_nets]"

if { [dict size $open_nets] > 0 } {
  remove_fillers
  global_route -start_incremental
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set held_nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]
         || [dict exists $open_nets [$net getName]] } {
      continue
    }
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  repair_design -slew_margin $::env(CLOSURE_MARGIN) -cap_margin $::env(CLOSURE_MARGIN) -verbose
  foreach net $held_nets {
    $net setDoNotTouch 0
  }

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
  utl::report "closure fix: [llength $changed] cells new or resized: [lmap inst $changed { $inst getName }]"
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
  utl::report "closure fix: wires of $rerouted nets removed"

  source $::env(HOOKS)/route_tail.tcl
  route_and_fill $::env(REPORTS_DIR)/fix_drc.rpt $::env(REPORTS_DIR)/fix_antennas.log
  report_round
} else {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
