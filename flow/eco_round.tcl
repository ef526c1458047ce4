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
set base_names [dict create]
foreach inst [$block getInsts] {
  dict set base_names [$inst getName] 1
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend base_cells $inst
  }
}
global_route -start_incremental

source $::env(HOOKS)/eco_edit.tcl
source $::env(ECO_EDITS)
global_connect
utl::report "eco: [llength $eco::added] cells added by the patch"

# Repair may only buffer the nets that the patch's cells drive to the patch's
# cells and size the cells it added, so every other cell and net is held.
set patch_cells [dict create]
foreach inst $eco::added {
  dict set patch_cells [$inst getName] 1
}
set held_cells {}
foreach inst [$block getInsts] {
  if { [dict exists $base_names [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
set open_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch] } {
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
    lappend held_nets $net
  }
}
utl::report "eco: $open_nets nets open to repair"

# The new nets have no extracted parasitics, so repair reads every net from
# placement.
estimate_parasitics -placement
# Repeaters split the patch's long nets (the previous choice's bits, 1.5 mm,
# and the saturation events, up to 2.7 mm), which without them took up to 53
# antenna diodes in a round and still broke the rule on one net.
repair_design -slew_margin 25 -cap_margin 25 -max_wire_length 600 -verbose
repair_timing -setup -verbose -setup_margin 0.2
repair_timing -hold -verbose -hold_margin 0.05

source $::env(HOOKS)/padding.tcl
# The new cells keep a site free on each side. On the base with spares, ECO 1's
# cells packed into the last free sites beside the selector, where the router's
# shorts stayed for many iterations.
set padded {}
foreach inst [$block getInsts] {
  if { ![dict exists $base_names [$inst getName]] && ![$inst isFixed] } {
    dpl::set_padding_inst $inst 1 1
    lappend padded $inst
  }
}
detailed_placement
# the fill takes the padding's sites, which check_placement would then fail
foreach inst $padded {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach inst $base_cells {
  $inst setPlacementStatus PLACED
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
check_placement -verbose
global_route -end_incremental

# Only the nets that the round changed are routed again. The incremental
# global route drops the wires of the nets it routed, and any other changed
# net loses its wires here. The base cells are locked, so every kept wire
# still ends on its pins. Routing every net again made the router break the
# antenna rule on 25 nets, nearly all of them base nets that had passed.
set rerouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
    continue
  }
  set changed [dict exists $eco::touched [string map {\\ ""} [$net getName]]]
  foreach iterm [$net getITerms] {
    if { ![dict exists $base_names [[$iterm getInst] getName]] } {
      set changed 1
      break
    }
  }
  if { $changed } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::report "eco: wires of $rerouted nets removed"

# nets named by the router's violations
proc drc_nets { report } {
  set block [ord::get_db_block]
  set nets {}
  if { ![file exists $report] } {
    return {}
  }
  set file [open $report]
  while { [gets $file line] >= 0 } {
    if { ![string match "*srcs:*" $line] } {
      continue
    }
    foreach word [regexp -all -inline {net:\S+} $line] {
      set net [$block findNet [string range $word 4 end]]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL" } {
        dict set nets [$net getName] $net
      }
    }
  }
  close $file
  return [dict values $nets]
}

# boxes of the router's violations, in microns
proc drc_boxes { report } {
  set boxes {}
  if { ![file exists $report] } {
    return {}
  }
  set file [open $report]
  while { [gets $file line] >= 0 } {
    if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2] } {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  close $file
  return $boxes
}

# The router's last violations can stay for many iterations. After 16, each
# try clears the ground round every violation: the wires of the nets that it
# names and of every net on a cell within reach of it (2, then 4, then 8 um)
# are removed and routed again, and no cell moves. On the base of release 1.4,
# one met1 short of a base net to VDD outlasted three routes of that net
# alone, beside a new cell in the row below its two pins. Placing the new
# cells round it again instead took the router from one violation to 17, and
# then to 991 on the next try, in that crowded part of the selector.
proc clear_violations { report reach } {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach net [drc_nets $report] {
    dict set nets [$net getName] $net
  }
  set windows {}
  set boxes [drc_boxes $report]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend windows [list [expr { round(($x1 - $reach) * $scale) }] [expr { round(($y1 - $reach) * $scale) }] \
      [expr { round(($x2 + $reach) * $scale) }] [expr { round(($y2 + $reach) * $scale) }]]
  }
  set cells 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set bbox [$inst getBBox]
    foreach window $windows {
      lassign $window x1 y1 x2 y2
      if { [$bbox xMax] < $x1 || [$bbox xMin] > $x2 || [$bbox yMax] < $y1 || [$bbox yMin] > $y2 } {
        continue
      }
      incr cells
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} } {
          dict set nets [$net getName] $net
        }
      }
      break
    }
  }
  set removed 0
  foreach net [dict values $nets] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  utl::report "eco: [llength $boxes] violations, $cells cells within $reach um of them,\
    wires of $removed nets removed"
}

set_propagated_clock [all_clocks]
set drc_report $::env(REPORTS_DIR)/eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 16 -verbose 1
write_db $::env(RESULTS_DIR)/eco_first_route.odb
if { [file exists $drc_report] } {
  file copy -force $drc_report $::env(REPORTS_DIR)/eco_drc_first.rpt
}
foreach reach {2 4 8} {
  if { [llength [drc_boxes $drc_report]] == 0 } {
    break
  }
  clear_violations $drc_report $reach
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter 16 -verbose 1
}

source $::env(HOOKS)/route_tail.tcl
route_and_fill $drc_report $::env(REPORTS_DIR)/eco_antennas.log
define_process_corner -ext_model_index 0 X
report_round
