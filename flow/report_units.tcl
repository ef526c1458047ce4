source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(UNITS_STAGE).odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [string match "3_*" $::env(UNITS_STAGE)] } {
  estimate_parasitics -placement
} elseif { [string match "6_*" $::env(UNITS_STAGE)] } {
  # a routed database, read with the parasitics that its final report extracted
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

# registers of a group, found by instance name
proc registers { expression } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set plain [string map {\\ ""} $name]
    if { [regexp $expression $plain] && [[$inst getMaster] isSequential] } {
      lappend found [get_cells $name]
    }
  }
  return $found
}

proc worst { label cells } {
  if { [llength $cells] == 0 } {
    utl::error FLW 910 "no registers for $label"
  }
  set path [lindex [find_timing_paths -to $cells -path_group clk -group_path_count 1 -path_delay max -sort_by_slack] 0]
  if { $path eq "" } {
    utl::error FLW 911 "no timed path to $label"
  }
  puts [format "%-28s %8.3f ns  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Synthesis flattens the tree's packed arrays, so node n holds bits
# (n - 2) * width to (n - 2) * width + width - 1 of each field.
proc tree_registers { nodes } {
  set bits {}
  foreach {field width} {valid 1 sum 21 index 4 offset 9} {
    foreach node $nodes {
      for { set bit 0 } { $bit < $width } { incr bit } {
        lappend bits "node_$field\\\[[expr { ($node - 2) * $width + $bit }]\\\]"
      }
    }
  }
  return [registers "^select/([join $bits |])\\$"]
}

# compare tree stages, threshold and the lane units
worst "select threshold" [registers {^select/(clears|last_2|background_0|margin_[01]|product_(low|high)_1)}]
worst "select tree level 1" [tree_registers {4 5 6 7}]
worst "select tree level 2" [tree_registers {2 3}]
worst "select root" [registers {^select/(done|found|index|offset|sum)[\[$]}]
worst "shear" [registers {^lane\[[0-9]\]\.shear/}]
worst "bank" [registers {^lane\[[0-9]\]\.bank/}]
worst "window" [registers {^lane\[[0-9]\]\.window/}]
worst "tracker" [registers {^tracker/}]
worst "gate" [registers {^gate/}]
worst "fifo" [registers {^fifo/}]
worst "ring" [registers {^ring/}]

# bank write-back into the SRAMs, and SRAM read data into registers
set path [lindex [find_timing_paths -to [get_pins -hierarchical */din0*] -group_path_count 1 -path_delay max -sort_by_slack] 0]
puts [format "%-28s %8.3f ns  %s -> %s" "SRAM write data" [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
set path [lindex [find_timing_paths -from [get_pins -hierarchical */clk1] -group_path_count 1 -path_delay max -sort_by_slack] 0]
puts [format "%-28s %8.3f ns  %s -> %s" "SRAM read data" [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
