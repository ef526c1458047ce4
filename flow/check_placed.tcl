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
