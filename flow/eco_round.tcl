source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# the platform's cells that repair must not use (GRT-0029 on a probe cell)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# base cells locked
remove_fillers
set base_cells {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend base_cells $inst
  }
}
global_route -start_incremental

# edits by name, with the names written without escapes
namespace eval eco {
  variable insts [dict create]
  variable nets [dict create]
  variable added {}
  variable touched [dict create]
}

foreach inst [$block getInsts] {
  dict set eco::insts [string map {\\ ""} [$inst getName]] $inst
}
foreach net [$block getNets] {
  dict set eco::nets [string map {\\ ""} [$net getName]] $net
}

proc eco::database_name { name } {
  if { [string first "/" $name] >= 0 } {
    return [string map {[ \\[ ] \\]} $name]
  }
  return $name
}

proc eco::net { name } {
  variable nets
  if { ![dict exists $nets $name] } {
    error "eco: no net $name"
  }
  return [dict get $nets $name]
}

proc eco::new_net { name } {
  variable nets
  variable touched
  set net [odb::dbNet_create [ord::get_db_block] [database_name $name]]
  dict set nets $name $net
  dict set touched $name 1
}

proc eco::new_cell { master_name name pins x y } {
  variable insts
  variable added
  variable touched
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master [database_name $name]]
  if { $inst eq "NULL" } {
    error "eco: cannot create $name"
  }
  set scale [$block getDbUnitsPerMicron]
  $inst setLocation [expr { round($x * $scale) }] [expr { round($y * $scale) }]
  $inst setPlacementStatus PLACED
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      error "eco: $master_name has no pin $pin"
    }
    $iterm connect [net $net_name]
    dict set touched $net_name 1
  }
  dict set insts $name $inst
  lappend added $inst
}

proc eco::reconnect { cell pin net_name } {
  variable insts
  variable touched
  set iterm [[dict get $insts $cell] findITerm $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    dict set touched [string map {\\ ""} [$old getName]] 1
  }
  $iterm disconnect
  $iterm connect [net $net_name]
  dict set touched $net_name 1
}

source $::env(ECO_EDITS)
global_connect
utl::report "eco: [llength $eco::added] cells added by the patch"

# Repair may only buffer the nets that the patch's cells drive to the patch's
# cells and size the cells it added, so every other cell and net is held.
set patch_cells [dict create]
foreach inst $eco::added {
  dict set patch_cells [$inst getName] 1
}
foreach inst $base_cells {
  $inst setDoNotTouch 1
}
set open_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set open [expr { [$net getSigType] ne "CLOCK" }]
  foreach iterm [$net getITerms] {
    if { ![dict exists $patch_cells [[$iterm getInst] getName]] } {
      set open 0
      break
    }
  }
  if { $open && [llength [$net getBTerms]] == 0 } {
    incr open_nets
  } else {
    $net setDoNotTouch 1
  }
}
utl::report "eco: $open_nets nets open to repair"

# The new nets have no extracted parasitics, so repair reads every net from
# placement.
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 25 -verbose
repair_timing -setup -verbose -setup_margin 0.2
repair_timing -hold -verbose -hold_margin 0.05

source $::env(HOOKS)/padding.tcl
detailed_placement
foreach inst $base_cells {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
check_placement -verbose
global_route -end_incremental

# Kept wires of changed nets came back as non-orthogonal segments
# (DRT-1010) in the closure round, so every signal wire is removed and the
# design is routed again from the global routes.
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
set round 0
while { [check_antennas] > 0 && $round < 3 } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# written before the extraction, which drops the router's minimum-area patches
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
