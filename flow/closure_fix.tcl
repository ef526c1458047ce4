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
set violators $::env(REPORTS_DIR)/fix_violators.rpt

# The closure round repairs slew before its full route, and its antenna rounds
# route some nets again after that, so a net can leave the round near or over
# its limit. In rel-5's base the round's own report read record/_233_ at
# 1.63 ns of slew against 1.49 and sign-off at 1.522 against 1.486. The
# resizer reads no extracted parasitics (EST-0027) and saw no fault there, so
# this step takes the pins from the timer on the extracted parasitics: every
# pin whose slew passes FIX_SLEW ns. The driver of each such net is sized up by
# one step, only those cells are placed again, and only their nets are routed
# again, with the antenna rounds and fill after them.
#
# The extraction rewrites the wires that it reads (the router's minimum-area
# patches go), and kept wires then reach the router as non-orthogonal
# segments (DRT-1010), so the pins are found in a session of their own
# (FIX_STEP=extract), whose database is not written. Its limit stays out of
# the constraints that the repair session writes.
if { $::env(FIX_STEP) eq "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/fix_start.spef
  read_spef $::env(RESULTS_DIR)/fix_start.spef
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout
  set_max_transition $::env(FIX_SLEW) [current_design]
  sta::redirect_file_begin $violators
  report_check_types -max_slew -violators
  sta::redirect_file_end
  exit
}

# drivers of the nets with a pin over FIX_SLEW
set drivers [dict create]
set file [open $violators]
while { [gets $file line] >= 0 } {
  if { ![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] } {
    continue
  }
  # the timer prints names without the database's escapes of brackets
  set cut [string last / $pin]
  set name [string range $pin 0 [expr { $cut - 1 }]]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $cut < 0 || $inst eq "NULL" } {
    utl::error ORD 9101 "closure fix: pin $pin of the report is not an instance pin"
  }
  set iterm [$inst findITerm [string range $pin [expr { $cut + 1 }] end]]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error ORD 9102 "closure fix: pin $pin has no net"
  }
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isOutputSignal] } {
      set driver [$other getInst]
    }
  }
  if { $driver eq "" } {
    utl::error ORD 9103 "closure fix: the net of $pin has no cell driver"
  }
  dict set drivers [$driver getName] $driver
}
close $file
puts "closure fix: [dict size $drivers] drivers of nets with a pin over $::env(FIX_SLEW) ns"

remove_fillers
global_route -start_incremental
set db [ord::get_db]
set changed {}
dict for {name inst} $drivers {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(.*_)(\d+)$} $master -> stem size] } {
    utl::error ORD 9104 "closure fix: $name is a $master, which has no drive steps"
  }
  set bigger ""
  foreach step {1 2 4 6 8 12 16} {
    if { $step > $size && $bigger eq "" && [$db findMaster $stem$step] ne "NULL" } {
      set bigger [$db findMaster $stem$step]
    }
  }
  if { $bigger eq "" || [$inst isDoNotTouch] } {
    utl::error ORD 9105 "closure fix: $name ($master) has no larger drive to take"
  }
  $inst swapMaster $bigger
  puts "closure fix: $name $master -> [$bigger getName]"
  lappend changed $inst
}

# the resized cells are placed, every other cell stays
set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(HOOKS)/padding.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental

# the wires of every net of a resized cell are routed again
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
define_process_corner -ext_model_index 0 X
report_round
