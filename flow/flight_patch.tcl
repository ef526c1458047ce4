package require json

read_db $::env(FLIGHT_START)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set work $::env(FLIGHT_WORK)
set edits [expr { [info exists ::env(FLIGHT_EDITS)] ? $::env(FLIGHT_EDITS) : "$work/edits.tcl" }]
set report_file [expr { [info exists ::env(FLIGHT_REPORT)] ? $::env(FLIGHT_REPORT) : "$work/flight.json" }]
set channel [open $report_file]
set report [json::json2dict [read $channel]]
close $channel

proc plain { name } {
  return [string map {\\ ""} $name]
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port/[$bterm getName]"
  }
  return [lsort $pins]
}

proc cell_state { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# cells and pins of the base
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

source [file join [file dirname [info script]] flight_edit.tcl]
source $edits

# no cell added, removed or moved
set cells_after 0
foreach inst [$block getInsts] {
  incr cells_after
  set name [$inst getName]
  if { ![dict exists $cells_before $name] } {
    utl::error FLW 971 "flight: cell $name was added"
  }
  if { [dict get $cells_before $name] ne [cell_state $inst] } {
    utl::error FLW 972 "flight: cell $name changed from {[dict get $cells_before $name]} to {[cell_state $inst]}"
  }
}
if { $cells_after != [dict size $cells_before] } {
  utl::error FLW 973 "flight: [expr { [dict size $cells_before] - $cells_after }] cells were removed"
}

# changed nets, against the derived list, and every pin that joined a net
set planned [dict create]
foreach connection [dict get $report connections] {
  lassign $connection cell pin from to
  dict set planned $cell/$pin $to
}
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  set before [expr { [dict exists $pins_before $name] ? [dict get $pins_before $name] : {} }]
  set after [net_pins $net]
  if { ![dict exists $pins_before $name] || $before ne $after } {
    lappend changed $name
    foreach pin $after {
      if { $pin ni $before && !([dict exists $planned [plain $pin]] && [dict get $planned [plain $pin]] eq [plain $name]) } {
        utl::error FLW 978 "flight: $pin joined $name, which the derived connections do not hold"
      }
    }
  }
  dict unset pins_before $name
}
if { [dict size $pins_before] > 0 } {
  utl::error FLW 974 "flight: nets removed: [dict keys $pins_before]"
}
set found [lsort [lmap name $changed { plain $name }]]
set derived [lsort [dict get $report changed_nets]]
if { $found ne $derived } {
  set missing {}
  foreach name $derived {
    if { $name ni $found } {
      lappend missing $name
    }
  }
  set extra {}
  foreach name $found {
    if { $name ni $derived } {
      lappend extra $name
    }
  }
  utl::error FLW 975 "flight: changed nets differ from the derived list, not changed: {$missing}, not derived: {$extra}"
}

# every moved pin on its intended net
foreach connection [dict get $report connections] {
  lassign $connection cell pin from to
  set net [[[dict get $eco::insts $cell] findITerm $pin] getNet]
  if { $net eq "NULL" || [plain [$net getName]] ne $to } {
    utl::error FLW 976 "flight: $cell/$pin is not on $to"
  }
}

# stretches of the event nets, pin to pin
set limit [expr { [info exists ::env(FLIGHT_LIMIT)] ? $::env(FLIGHT_LIMIT) : 600.0 }]
set longest 0.0
dict for { lane chain } [dict get $report event_chains] {
  foreach stretch [dict get $chain stretches] {
    set ends {}
    foreach end [list [dict get $stretch driver] [dict get $stretch load]] {
      set box [[[dict get $eco::insts [lindex $end 0]] findITerm [lindex $end 1]] getBBox]
      lappend ends [expr { ([$box xMin] + [$box xMax]) / 2.0 / $scale }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $scale }]
    }
    lassign $ends x0 y0 x1 y1
    set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    set longest [expr { max($longest, $length) }]
    if { $length > $limit } {
      utl::error FLW 977 [format "flight: stretch %s of event %s is %.1f um, over %.0f um" [dict get $stretch net] $lane $length $limit]
    }
  }
}

utl::report [format "flight: %d cells unchanged, %d nets changed, %d pins moved, longest stretch %.1f um pin to pin" \
  $cells_after [llength $changed] [llength [dict get $report connections]] $longest]

write_db $work/flight.odb
write_verilog $work/flight.v
set channel [open $work/changed_nets.txt w]
puts $channel [join [lsort $changed] "\n"]
close $channel
