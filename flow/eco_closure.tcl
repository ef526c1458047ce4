source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BASE_RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# the platform's cells that the repair must not use, such as the probe cells
# with pins on every metal layer (GRT-0029 on the net of a probe_p_8)
set_dont_use $::env(DONT_USE_CELLS)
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
set block [ord::get_db_block]

# Slew and capacitance on the routed nets, with a margin because the next
# full route and sign-off's own extraction read some nets heavier.
repair_design -slew_margin $::env(CLOSURE_MARGIN) -cap_margin $::env(CLOSURE_MARGIN) -verbose

# An SRAM's write pins (port 0) face the die edge, so the bank's registers
# by the read edge reach them around the macro, up to 600 um away. Each far
# pin, or each group of pins on one net, gets a buffer of its own. For a pin
# on the edge that faces the die edge, the buffer stands at the corner where
# the route turns from the side channel into the strip along that edge, on
# the driver's side: the run along the strip then hangs on the buffer's
# output, whose diffusion protects it from the antenna rule, where a buffer
# at the pin left 420 um of met1 on a gate. A pin on a side edge gets its
# buffer beside it.
set scale [$block getDbUnitsPerMicron]
set write_buffers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set groups [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [string match "sky130_fd_sc_hd__conb*" [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    if { abs($driver_x - $x) + abs($driver_y - $y) < $::env(CLOSURE_PIN_REACH) * $scale } {
      continue
    }
    dict lappend groups [$net getName] $iterm
  }
  dict for {net_name iterms} $groups {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lappend pins [get_pins "[string map {[ \\[ ] \\]} [string map {\\ ""} [$inst getName]]]/[[$iterm getMTerm] getName]"]
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set count [llength $iterms]
    set x [expr { $sum_x / $count }]
    set y [expr { $sum_y / $count }]
    set box [$inst getBBox]
    set step [expr { 10 * $scale }]
    set driver [[[lindex $iterms 0] getNet] getFirstOutput]
    lassign [$driver getAvgXY] found driver_x driver_y
    if { (abs($y - [$box yMin]) < $step && $driver_y > [$box yMin]) \
      || (abs($y - [$box yMax]) < $step && $driver_y < [$box yMax]) } {
      if { $driver_x < ([$box xMin] + [$box xMax]) / 2 } {
        set x [expr { [$box xMin] - $step }]
      } else {
        set x [expr { [$box xMax] + $step }]
      }
      if { abs($y - [$box yMin]) < abs($y - [$box yMax]) } {
        set y [expr { [$box yMin] - $step }]
      } else {
        set y [expr { [$box yMax] + $step }]
      }
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $pins \
      -location [list [expr { $x / $scale }] [expr { $y / $scale }]] \
      -buffer_name closure_write_buffer_$write_buffers -net_name closure_write_net_$write_buffers
    incr write_buffers
  }
}
utl::report "closure: $write_buffers groups of SRAM input pins buffered"

# The resizer leaves an SRAM output with a long net unbuffered, and the
# macro's read pins allow only 27.6 fF, so a buffer is placed at each such pin.
set scale [$block getDbUnitsPerMicron]
set read_buffers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set reach 0
    foreach load [$net getITerms] {
      if { [$load getInst] eq $inst } {
        continue
      }
      lassign [[$load getInst] getLocation] load_x load_y
      set reach [expr { max($reach, abs($load_x - $x) + abs($load_y - $y)) }]
    }
    if { $reach < 40 * $scale } {
      continue
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [string map {[ \\[ ] \\]} [string map {\\ ""} [$net getName]]]] \
      -location [list [expr { double($x) / $scale }] [expr { double($y) / $scale }]] \
      -buffer_name closure_read_buffer_$read_buffers -net_name closure_read_net_$read_buffers
    incr read_buffers
  }
}
utl::report "closure: $read_buffers SRAM outputs buffered"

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

# The nets that this round made have no extracted parasitics, and the
# resizer saw them without wire (EST-0027): a second pass reads every net
# from placement.
estimate_parasitics -placement
repair_design -slew_margin $::env(CLOSURE_MARGIN) -cap_margin $::env(CLOSURE_MARGIN) -verbose

source $::env(HOOKS)/padding.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental

# Kept wires of nets whose cells the round changed came back from the router
# as non-orthogonal segments (DRT-1010), so every signal wire is removed and
# the whole design is routed again from the global routes.
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# routed again with the flow's settings, then antennas
source $::env(HOOKS)/route_tail.tcl
route_and_fill $::env(REPORTS_DIR)/closure_drc.rpt $::env(REPORTS_DIR)/closure_antennas.log
report_round
