# Clock structure of the core clock, in two parts around the tree builder.
#
# Before the tree: the SRAMs' clock pins leave the clock net, so that the tree
# builder makes no separate macro tree for them. With CLOCK_TRUNK = 1, a trunk
# of clock buffers is also laid along the middle of the central channel, from
# the clock port to one tap at each SRAM column; every sink of the clock port
# moves to the tap of its column, and the tree builder builds only below the
# taps and behind the clock gates. The tree builder then balances neither the
# taps nor the gated branches against each other, and the trunk is off
# (runs/clock.rst gives the figures).
#
# After the tree: each SRAM clock pin hangs on a buffer of its own, of the
# same cell as its bank's leaf buffer nearest to the pin and driven by that
# buffer's input net, so that the pin is one stage below the same branch as
# the bank's registers.
#
# Objects are found by query: the SRAMs by their master's type, the columns
# by the SRAMs' centres, the clock gates by their GCLK pin.

namespace eval ixia_clock {
  variable sram_pins {}
}

proc ixia_clock::micron { value } {
  set block [ord::get_db_block]
  return [expr { double($value) / [$block getDbUnitsPerMicron] }]
}

proc ixia_clock::dbu { value } {
  set block [ord::get_db_block]
  return [expr { round($value * [$block getDbUnitsPerMicron]) }]
}

proc ixia_clock::add_buffer { master_name name x y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc ixia_clock::add_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc ixia_clock::pin { inst name } {
  return [$inst findITerm $name]
}

# the SRAMs' pins on the clock port's net leave it before the tree is built
proc ixia_clock::detach_sram_pins { port } {
  variable sram_pins
  set sram_pins {}
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne $port_net } {
        continue
      }
      lappend sram_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
  utl::report "clock: [llength $sram_pins] SRAM clock pins detached before the tree"
}

# the trunk along the channel, and the list of nets for the tree builder
proc ixia_clock::build_trunk { port buffer } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_middle [expr { ([$core yMin] + [$core yMax]) / 2.0 }]

  # columns and the channel between the SRAM rows
  set columns {}
  set south_top [$core yMin]
  set north_bottom [$core yMax]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } {
      continue
    }
    set box [$inst getBBox]
    set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
    if { [lsearch -exact $columns $centre] < 0 } {
      lappend columns $centre
    }
    if { ([$box yMin] + [$box yMax]) / 2.0 < $core_middle } {
      set south_top [expr { max($south_top, [$box yMax]) }]
    } else {
      set north_bottom [expr { min($north_bottom, [$box yMin]) }]
    }
  }
  set columns [lsort -integer $columns]
  set middle [expr { ($south_top + $north_bottom) / 2.0 }]

  # feed buffer beside the port, root at the trunk's centre, a tap a column
  set port_net [[$block findBTerm $port] getNet]
  set sinks [$port_net getITerms]
  set feed [add_buffer $buffer clock_trunk_feed [micron [expr { [$core xMin] + 10000 }]] [micron $middle]]
  set centre [expr { ([lindex $columns 0] + [lindex $columns end]) / 2.0 }]
  set root [add_buffer $buffer clock_trunk_root [micron $centre] [micron $middle]]
  set feed_net [add_net clock_trunk_feed_net]
  set trunk_net [add_net clock_trunk_net]
  [pin $feed A] connect $port_net
  [pin $feed X] connect $feed_net
  [pin $root A] connect $feed_net
  [pin $root X] connect $trunk_net
  set tap_nets {}
  set index 0
  foreach column $columns {
    set tap [add_buffer $buffer clock_trunk_tap_$index [micron $column] [micron $middle]]
    set tap_net [add_net clock_tap_net_$index]
    [pin $tap A] connect $trunk_net
    [pin $tap X] connect $tap_net
    lappend tap_nets $tap_net
    incr index
  }

  # every sink of the port goes to the tap of the nearest column
  set moved 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set best 0
    for { set i 1 } { $i < [llength $columns] } { incr i } {
      if { abs($x - [lindex $columns $i]) < abs($x - [lindex $columns $best]) } {
        set best $i
      }
    }
    $iterm disconnect
    $iterm connect [lindex $tap_nets $best]
    incr moved
  }
  utl::report [format "clock: trunk at y %.1f um with %d taps, %d sinks moved" \
    [micron $middle] [llength $columns] $moved]
  return $tap_nets
}

# the nets that the tree builder works on: the taps, the clock gates'
# outputs, and the other clock ports
proc ixia_clock::tree_nets { tap_nets other_ports } {
  set block [ord::get_db_block]
  set names {}
  foreach net $tap_nets {
    lappend names [$net getName]
  }
  foreach port $other_ports {
    lappend names [[[$block findBTerm $port] getNet] getName]
  }
  foreach inst [$block getInsts] {
    set gclk [$inst findITerm GCLK]
    if { $gclk ne "NULL" && [$gclk getNet] ne "NULL" } {
      lappend names [[$gclk getNet] getName]
    }
  }
  return $names
}

# after the tree: each SRAM clock pin on a buffer beside its bank's leaf
proc ixia_clock::hang_sram_pins {} {
  variable sram_pins
  set block [ord::get_db_block]
  set index 0
  foreach entry $sram_pins {
    lassign $entry inst_name pin_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    regsub {/[^/]+/[^/]+$} $inst_name "" prefix
    set prefix "$prefix/"

    # leaf buffers that clock the bank's registers, nearest to the pin
    set best "NULL"
    set best_distance 0
    foreach other [$block getInsts] {
      if { [string first $prefix [$other getName]] != 0 || ![[$other getMaster] isSequential] } {
        continue
      }
      set clock [$other findITerm CLK]
      if { $clock eq "NULL" || [$clock getNet] eq "NULL" } {
        continue
      }
      set driver [[$clock getNet] getFirstOutput]
      if { $driver eq "NULL" } {
        continue
      }
      set leaf [$driver getInst]
      if { [$leaf findITerm A] eq "NULL" } {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best eq "NULL" || $distance < $best_distance } {
        set best $leaf
        set best_distance $distance
      }
    }
    if { $best eq "NULL" } {
      utl::error FLW 910 "no leaf buffer clocks the registers under $prefix"
    }
    set parent [[$best findITerm A] getNet]
    set buffer [add_buffer [[$best getMaster] getName] sram_clock_buffer_$index \
      [micron $pin_x] [micron $pin_y]]
    set net [add_net sram_clock_net_$index]
    [pin $buffer A] connect $parent
    [pin $buffer X] connect $net
    $iterm connect $net
    utl::report [format "clock: %s/%s on sram_clock_buffer_%d (%s) beside leaf %s, %.0f um away" \
      $inst_name $pin_name $index [[$best getMaster] getName] [$best getName] [micron $best_distance]]
    incr index
  }
  global_connect
}
