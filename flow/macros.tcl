set block [ord::get_db_block]
set core [$block getCoreArea]

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# FIFO and banks by instance name: the first index in the path is the bank's
set fifo {}
array set bank {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(SRAM_MASTER) } {
    continue
  }
  set name [$inst getName]
  if { [regexp -nocase {fifo} $name] } {
    lappend fifo $inst
  } elseif { [regexp -nocase {(?:\[|bank_?|slope_?|lane_?)([0-9]+)} $name -> index] } {
    if { [info exists bank($index)] } {
      utl::error FLW 921 "two SRAMs claim bank $index: [$bank($index) getName] and $name"
    }
    set bank($index) $inst
  } else {
    utl::error FLW 922 "SRAM $name is neither the FIFO nor a numbered bank"
  }
}
set banks [array size bank]
if { [llength $fifo] != 1 || $banks < 2 } {
  utl::error FLW 923 "expected one FIFO SRAM and numbered banks, found [llength $fifo] and $banks"
}
for { set k 0 } { $k < $banks } { incr k } {
  if { ![info exists bank($k)] } {
    utl::error FLW 924 "bank $k has no SRAM"
  }
}

set master [[lindex $fifo 0] getMaster]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# columns from the west end; the south row sits under banks 0 and up
set columns {}
for { set column 0 } { $column <= ($banks + 1) / 2 } { incr column } {
  set offset [expr { $::env(SRAM_END_MARGIN) + $column * ($width + $::env(SRAM_GAP)) }]
  lappend columns [expr { [microns [$core xMin]] + ceil($offset / $site_width - 1e-6) * $site_width }]
}

# Edges 1.5 um above a multiple of the 6.9 um routing cell. The read and
# write pins are met4 rectangles 1.06 um deep, and at 0.8 um the pins of the
# south row's read edge reached into the routing cell below the edge, whose
# vertical capacity the macro takes, so global routing overflowed there.
set grid 6.9
set lift 1.5
set limit [expr { [microns [$core yMax]] - $::env(SRAM_EDGE_MARGIN) }]
set north_top [expr { floor(($limit - $lift) / $grid) * $grid + $lift }]
set limit [expr { [microns [$core yMin]] + $::env(SRAM_EDGE_MARGIN) + $height }]
set south_top [expr { ceil(($limit - $lift) / $grid) * $grid + $lift }]

# north row mirrored so the read port faces the central channel
set north [expr { ($banks + 1) / 2 }]
proc place_sram { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  utl::report [format "sram %-40s %s at %.2f %.2f" [$inst getName] $orient $x $y]
  return $inst
}
set placed [list [place_sram [lindex $fifo 0] [lindex $columns 0] [expr { $north_top - $height }] MX]]
for { set k 0 } { $k < $north } { incr k } {
  lappend placed [place_sram $bank($k) [lindex $columns [expr { $k + 1 }]] \
    [expr { $north_top - $height }] MX]
}
for { set k $north } { $k < $banks } { incr k } {
  lappend placed [place_sram $bank($k) [lindex $columns [expr { $k - $north + 1 }]] \
    [expr { $south_top - $height }] R0]
}

# soft blockages over the channels between neighbours in a row, so that only
# buffers land there and the channel mouths stay open for routing
set keepout [dbu $::env(SRAM_KEEPOUT)]
foreach left $placed {
  foreach right $placed {
    set a [$left getBBox]
    set b [$right getBBox]
    if { [$a yMin] != [$b yMin] || [$b xMin] <= [$a xMax] } {
      continue
    }
    if { [$b xMin] - [$a xMax] > [dbu [expr { $::env(SRAM_GAP) + 2 }]] } {
      continue
    }
    set blockage [odb::dbBlockage_create $block [expr { [$a xMax] + $keepout }] [$a yMin] \
      [expr { [$b xMin] - $keepout }] [$a yMax]]
    $blockage setSoft
  }
}

# ring logic in the south-west corner under the FIFO: every ring_clk flop and
# clock gate, and the cells that feed nothing else
source $::env(HOOKS)/netlist.tcl
array set member {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin eq "NULL" } {
    set clock_pin [$inst findITerm CLK_N]
  }
  if { $clock_pin ne "NULL" && [clock_root $clock_pin] eq "ring_clk" } {
    set member($inst) 1
  }
}
set work [array names member]
while { [llength $work] } {
  set inst [lindex $work end]
  set work [lrange $work 0 end-1]
  foreach iterm [signal_inputs $inst] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [set driver [net_driver $net]] eq "NULL" } {
      continue
    }
    set source [$driver getInst]
    if { [info exists member($source)] || [$source findITerm CLK] ne "NULL"
         || [$source findITerm CLK_N] ne "NULL" || [[$source getMaster] getType] eq "BLOCK" } {
      continue
    }
    set inside 1
    foreach output [$source getITerms] {
      if { ![$output isOutputSignal] || [set load_net [$output getNet]] eq "NULL" } {
        continue
      }
      if { [llength [$load_net getBTerms]] } {
        set inside 0
      }
      foreach load [$load_net getITerms] {
        if { [$load isInputSignal] && ![info exists member([$load getInst])] } {
          set inside 0
        }
      }
    }
    if { $inside } {
      set member($source) 1
      lappend work $source
    }
  }
}

set first_south [[lindex $placed [expr { $north + 1 }]] getBBox]
set corner_urx [expr { [$first_south xMin] - [dbu [expr { $::env(SRAM_GAP) / 2.0 }]] }]
set corner_ury [$first_south yMax]
set region [odb::dbRegion_create $block ring_corner]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] $corner_urx $corner_ury
set group [odb::dbGroup_create $region ring_corner]
foreach inst [array names member] {
  $group addInst $inst
}
utl::report [format "ring: %d cells fenced in %.0f x %.0f um at the south-west corner" \
  [array size member] [microns [expr { $corner_urx - [$core xMin] }]] \
  [microns [expr { $corner_ury - [$core yMin] }]]]
