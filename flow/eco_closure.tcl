source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BASE_RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# extracted parasitics of the routed design
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/closure_start.spef
read_spef $::env(RESULTS_DIR)/closure_start.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

remove_fillers
global_route -start_incremental

# Every cell that the round adds, resizes or moves loses the wires of its
# nets, so the router connects them again, so place and master are noted here.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getId] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Slew and capacitance on the routed nets, with a margin because sign-off
# extracts with its own rules, which read some nets heavier than the flow's.
repair_design -slew_margin 10 -cap_margin 10 -verbose

# A register left on a clock net that also feeds the tree's next level sees
# the slew of that long net, so each such register gets a buffer of its own.
set clock_buffers 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set tree_loads 0
  set registers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [string match "sky130_fd_sc_hd__clk*" [$master getName]] } {
      # dummy loads that balance a leaf drive nothing and do not count
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" \
          && [llength [[$output getNet] getITerms]] > 1 } {
          incr tree_loads
        }
      }
    } elseif { [$master getType] eq "CORE" && [$master isSequential] \
      && [$master findMTerm GCLK] eq "NULL" } {
      lappend registers $iterm
    }
  }
  if { $tree_loads == 0 || [llength $registers] == 0 } {
    continue
  }
  foreach iterm $registers {
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin [get_pins "[string map {[ \\[ ] \\]} [string map {\\ ""} $name]]/[[$iterm getMTerm] getName]"]
    lassign [$inst getLocation] x y
    set scale [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $pin \
      -location [list [expr { double($x) / $scale }] [expr { double($y) / $scale }]] \
      -buffer_name closure_clock_buffer_$clock_buffers -net_name closure_clock_net_$clock_buffers
    utl::report "clock buffer closure_clock_buffer_$clock_buffers for $name on [$net getName]"
    incr clock_buffers
  }
}

source $::env(HOOKS)/padding.tcl
detailed_placement
check_placement -verbose
set stale [dict create]
foreach inst [$block getInsts] {
  set id [$inst getId]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if { [dict exists $before $id] && [dict get $before $id] eq $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set stale [$net getId] $net
    }
  }
}
foreach net [dict values $stale] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "closure: wires removed from [dict size $stale] nets"
global_route -end_incremental

# routed again with the flow's settings, then antennas
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/closure_drc.rpt -verbose 1
repair_antennas
detailed_route -output_drc $::env(REPORTS_DIR)/closure_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/closure_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# figures after the round, then the database for the final report and GDS
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
