source $::env(HOOKS)/netlist.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# group contents, in the order they are placed outward from the group's centre
set group_cells {
  flop_0 sdfrtp_1 flop_1 sdfrtp_1 enable_flop sedfxtp_1
  nand4_0 nand4_1 diode_0 diode_2 nand4_1 nand4_1 nand4_2 nand4_1 nand4_3 nand4_1
  nor4_0 nor4_1 nor4_1 nor4_1 diode_1 diode_2
  nand2_0 nand2_1 nand2_1 nand2_1 nor2_0 nor2_1 nor2_1 nor2_1
  inv_0 inv_2 inv_1 inv_2 buf_0 buf_4 buf_1 buf_4
  a21oi a21oi_1 o21ai o21ai_1 xor2 xor2_1 mux2 mux2_1 tie conb_1
}
set pair_cells { buf_0 buf_8 buf_1 buf_8 tie conb_1 }

# rows and the sites taken by macros, taps and earlier spares
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array set rows {}
array set taken {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows([$box yMin]) $row
}
foreach inst [$block getInsts] {
  if { ![$inst isFixed] } {
    continue
  }
  set box [$inst getBBox]
  for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row_height } {
    lappend taken($y) [list [$box xMin] [$box xMax]]
  }
}

proc overlaps { y low high } {
  upvar taken taken
  if { ![info exists taken($y)] } {
    return 0
  }
  foreach span $taken($y) {
    if { $low < [lindex $span 1] && $high > [lindex $span 0] } {
      return 1
    }
  }
  return 0
}

# the free spot nearest to (x, y), on a row's sites; a tie cell keeps one
# site clear at each side, because conb_1 beside some cells breaks npc.2
proc legal_spot { master x y } {
  upvar rows rows taken taken site_width site_width row_height row_height
  set width [$master getWidth]
  set pad [expr { [string match "*conb*" [$master getName]] ? $site_width : 0 }]
  set best {}
  set best_cost -1
  foreach row_y [array names rows] {
    set dy [expr { abs($row_y - $y) }]
    if { $best_cost >= 0 && $dy >= $best_cost } {
      continue
    }
    foreach row $rows($row_y) {
      set box [$row getBBox]
      set first [expr { ([$box xMin] + $pad) / $site_width }]
      set last [expr { ([$box xMax] - $width - $pad) / $site_width }]
      set start [expr { max($first, min($last, ($x - $width / 2) / $site_width)) }]
      for { set step 0 } { $step <= $last - $first } { incr step } {
        set found 0
        foreach site [list [expr { $start + $step }] [expr { $start - $step }]] {
          if { $site < $first || $site > $last } {
            continue
          }
          set low [expr { $site * $site_width - $pad }]
          if { ![overlaps $row_y $low [expr { $low + $width + 2 * $pad }]] } {
            set found 1
            break
          }
        }
        if { $found } {
          set cost [expr { $dy + abs($site * $site_width + $width / 2 - $x) }]
          if { $best_cost < 0 || $cost < $best_cost } {
            set best [list [expr { $site * $site_width }] $row_y [$row getOrient]]
            set best_cost $cost
          }
          break
        }
        if { $best_cost >= 0 && $dy + $step * $site_width >= $best_cost } {
          break
        }
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 961 "no free site for a spare [$master getName] near [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]"
  }
  return $best
}

proc place_spare { name master_name x y } {
  upvar rows rows taken taken site_width site_width row_height row_height db db block block
  set master [$db findMaster sky130_fd_sc_hd__$master_name]
  set inst [odb::dbInst_create $block $master $name]
  lassign [legal_spot $master $x $y] spot_x spot_y orient
  $inst setOrient $orient
  $inst setLocation $spot_x $spot_y
  $inst setPlacementStatus FIRM
  lappend taken($spot_y) [list [expr { $spot_x - $site_width }] [expr { $spot_x + [$master getWidth] + $site_width }]]
  return $inst
}

proc tie_inputs { inst net } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $net
    }
  }
}

# centre of the registers whose names match any of the patterns
proc centre_of { patterns } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isSequential] } {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if { [string match [string map {[ \\[ ] \\]} $pattern] $name] } {
        lassign [center $inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
        break
      }
    }
  }
  if { $count == 0 } {
    utl::error FLW 962 "no register matches $patterns"
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }] $count]
}

# groups: each bank's read-increment-write loop, the ring's status snapshot,
# the selector with the tracker, and the telemetry queue
set groups {}
for { set k 0 } { $k < $::env(NUM_SLOPES) } { incr k } {
  lappend groups bank$k [list "lane\[$k\].bank/word_3*" "lane\[$k\].bank/half_2*" "lane\[$k\].bank/sat_event*"]
}
lappend groups ring {ring/status_hold*} select {select/* tracker/*} telemetry {gate/entries*}

set clock_net [[$block findBTerm clk] getNet]
set ring_clock_net [[$block findBTerm ring_clk] getNet]
set spares {}
set held {}
foreach { group patterns } $groups {
  lassign [centre_of $patterns] x y count
  set high [odb::dbNet_create $block spare_${group}_high]
  set low [odb::dbNet_create $block spare_${group}_low]
  set cells $group_cells
  if { $group eq "ring" } {
    lappend cells ring_flop sdfrtp_1
  }
  foreach { cell master } $cells {
    set inst [place_spare spare_${group}_$cell $master $x $y]
    lappend spares $inst
    switch -glob $master {
      conb_1 {
        [$inst findITerm HI] connect $high
        [$inst findITerm LO] connect $low
        lappend held $inst
      }
      diode_2 {
        lappend held $inst
      }
      sdfrtp_1 {
        [$inst findITerm CLK] connect [expr { $cell eq "ring_flop" ? $ring_clock_net : $clock_net }]
        [$inst findITerm D] connect $low
        [$inst findITerm RESET_B] connect $high
      }
      sedfxtp_1 {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm D] connect $low
        [$inst findITerm DE] connect $low
      }
      default {
        tie_inputs $inst $low
        lappend held $inst
      }
    }
  }
  lappend held $high $low
  utl::report [format "spares: group %s at %.1f %.1f um, centre of %d registers" $group \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] $count]
}

# Repeater pairs along the channel's centre line and both its edges, of
# buf_8, whose input has three times the gate area of a buf_4's. A stretch of
# a metal-only ECO can take no diode, and 500 um of met3 into a buf_4 broke
# the antenna rule (3,224 against 2,956). The
# eight saturation events of a metal-only ECO meet in the ring's group in the
# south-west corner, with no stretch over 600 um, so the south edge has a pair
# every 150 um, which puts four pairs within reach of that group. The centre
# line's pairs, every 250 um, let a net from the north row cross the channel
# in two stretches; they stand 24 um north of the line, clear of the clock
# trunk that the tree builder lays from the west clock pin along it.
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
  if { [$box yMax] < $middle } {
    set south_top [expr { max($south_top, [$box yMax]) }]
  } else {
    set north_bottom [expr { min($north_bottom, [$box yMin]) }]
  }
}
set margin [expr { 12 * $dbu }]
set lines [list centre [expr { ($south_top + $north_bottom) / 2 + 24 * $dbu }] 250 \
  north [expr { $north_bottom - $margin }] 300 south [expr { $south_top + $margin }] 150]
set pairs 0
foreach { line y pitch } $lines {
  set pitch [expr { $pitch * $dbu }]
  set k 0
  for { set x [expr { [$core xMin] + $pitch / 2 }] } { $x < [$core xMax] } { incr x $pitch } {
    set low [odb::dbNet_create $block spare_repeater_${line}_${k}_low]
    foreach { cell master } $pair_cells {
      set inst [place_spare spare_repeater_${line}_${k}_$cell $master $x $y]
      lappend spares $inst
      if { $master eq "conb_1" } {
        [$inst findITerm LO] connect $low
      } else {
        tie_inputs $inst $low
      }
      lappend held $inst
    }
    lappend held $low
    incr k
    incr pairs
  }
}

# supply pins first, since global_connect skips a dont_touch cell
global_connect
foreach object $held {
  $object setDoNotTouch 1
}

set area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
utl::report [format "spares: %d cells in %d groups and %d repeater pairs, %.0f um2" \
  [llength $spares] [expr { [llength $groups] / 2 }] $pairs $area]
