source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set placed [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb" }]
read_db $placed
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
proc fail { message } {
  upvar failures failures
  lappend failures $message
  puts "FAIL: $message"
}

# constraints reach every endpoint
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
puts $report
if { [regexp {There are ([0-9]+) unconstrained endpoints} $report -> count] } {
  fail "$count unconstrained endpoints"
}
if { [regexp {There (is|are) ([0-9]+) register/latch pins? with no clock} $report -> verb count] } {
  fail "$count register clock pins without a clock"
}

# macros: placed, fixed, on the grid, inside the core, apart
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    fail "macro $name is off the manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
       || [$box yMax] > [$core yMax] } {
    fail "macro $name reaches outside the core"
  }
}
foreach a $macros {
  foreach b $macros {
    if { [$a getId] >= [$b getId] } {
      continue
    }
    set p [$a getBBox]
    set q [$b getBBox]
    if { [$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax]
         && [$q yMin] < [$p yMax] } {
      fail "macros [$a getName] and [$b getName] overlap"
    }
  }
}
if { [catch { check_placement -verbose } message] } {
  fail "check_placement: $message"
}

# spare cells: the mix of each group, placed and held, gates on their tie
# cells with open outputs, flops on their clock and in a scan chain
set mix {sdfrtp_1 2 sedfxtp_1 1 nand4_1 4 nor4_1 2 nand2_1 2 nor2_1 2 inv_2 2 buf_4 2
  a21oi_1 1 o21ai_1 1 xor2_1 1 mux2_1 1 diode_2 2 conb_1 1}
array set found {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^spare_(repeater_[a-z]+_[0-9]+|[a-z0-9]+)_} $name -> group] } {
    continue
  }
  set master [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
  lappend found($group) $master
  if { ![$inst isPlaced] } {
    fail "spare $name is not placed"
  }
  if { [string match "s*df*" $master] } {
    set clock [[$inst findITerm CLK] getNet]
    if { $clock eq "NULL" || [$clock getSigType] ne "CLOCK" && [llength [$clock getBTerms]] == 0 } {
      fail "spare flop $name has no clock"
    }
    if { [[$inst findITerm SCD] getNet] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL" } {
      fail "spare flop $name is in no scan chain"
    }
    continue
  }
  if { ![$inst isDoNotTouch] } {
    fail "spare $name is not dont_touch"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $master ne "conb_1" && $net ne "NULL" } {
      fail "spare $name drives [$net getName]"
    }
    if { [$iterm isInputSignal] && $master ne "diode_2" } {
      set driver [expr { $net eq "NULL" ? "NULL" : [$net getFirstOutput] }]
      if { $driver eq "NULL" || ![string match "*conb_1" [[[$driver getInst] getMaster] getName]] } {
        fail "spare $name pin [[$iterm getMTerm] getName] is not on a tie cell"
      }
    }
  }
}
set groups 0
set pairs 0
foreach group [array names found] {
  array unset count
  foreach master $found($group) {
    incr count($master)
  }
  if { [string match "repeater_*" $group] } {
    set expected {buf_8 2 conb_1 1}
    incr pairs
  } else {
    set expected $mix
    if { $group eq "ring" } {
      dict incr expected sdfrtp_1
    }
    incr groups
  }
  if { [lsort -stride 2 [array get count]] ne [lsort -stride 2 $expected] } {
    fail "spare group $group holds [lsort -stride 2 [array get count]]"
  }
}
if { $groups != $::env(NUM_SLOPES) + 3 || $pairs < 24 } {
  fail "$groups spare groups and $pairs repeater pairs"
}
puts "check_placed: $groups spare groups, $pairs repeater pairs"

# every supply reaches every pin on its net
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] || !$message } {
    fail "power grid of $net: $message"
  }
}

if { [llength $failures] } {
  puts "check_placed: [llength $failures] failures in $placed"
  exit 1
}
puts "check_placed: $placed passes"
