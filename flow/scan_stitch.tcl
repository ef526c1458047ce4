source $::env(HOOKS)/netlist.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chains per clock domain, numbered as the scan ports
set domains {clk 8 ring_clk 1}

# the instance that drives a pin's net, looking through buffers
proc source_inst { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
      return NULL
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { ![is_buffer $inst] } {
      return $inst
    }
    set iterm [lindex [signal_inputs $inst] 0]
  }
  return NULL
}

# the net that a port's loads hang on, past the flow's port buffer
proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 941 "no port $name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]] } {
    set buffered [[[[lindex $loads 0] getInst] findITerm X] getNet]
    if { $buffered ne "NULL" } {
      return $buffered
    }
  }
  return $net
}

# one buffer for the pins in each square tile, fed from net
proc buffer_tile { net pins master tile prefix } {
  set block [ord::get_db_block]
  array set groups {}
  foreach iterm $pins {
    lassign [center [$iterm getInst]] x y
    lappend groups([expr { $x / $tile }],[expr { $y / $tile }]) $iterm
  }
  set inputs {}
  set k 0
  foreach key [lsort [array names groups]] {
    # instance and net names differ, since a Verilog netlist cannot reuse one
    set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$k]
    set output [odb::dbNet_create $block ${prefix}_$k]
    set sum_x 0
    set sum_y 0
    foreach iterm $groups($key) {
      lassign [center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm X] connect $output
    [$buffer findITerm A] connect $net
    set count [llength $groups($key)]
    $buffer setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr k
  }
  return $inputs
}

# scan flops by clock domain; falling-edge ones are kept apart, since they
# must lead their chain to shift without a lockup latch
array set members {}
array set falling {}
array set domain_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL" } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin eq "NULL" } {
    set clock_pin [$inst findITerm CLK_N]
  }
  set root [clock_root $clock_pin]
  if { ![dict exists $domains $root] } {
    utl::error FLW 943 "[$inst getName] is clocked from '$root', which has no chain"
  }
  if { [$clock_pin getMTerm] eq [$master findMTerm CLK_N] } {
    lappend falling($root) $inst
  } else {
    lappend members($root) $inst
  }
  set domain_of($inst) $root
}

# a synchronizer's first stage takes another domain's flop, or a constant
proc first_stage { inst domain_name } {
  upvar domain_of domain_of
  set source [source_inst [$inst findITerm D]]
  if { $source eq "NULL" } {
    return 0
  }
  if { [regexp {__conb_[0-9]+$} [[$source getMaster] getName]] } {
    return 1
  }
  return [expr { [info exists domain_of($source)] && $domain_of($source) ne $domain_name }]
}

# nearest-neighbour walk from the westmost flop
proc walk { flops } {
  set remaining [lsort -integer -index 1 $flops]
  set current [lindex $remaining 0]
  set remaining [lrange $remaining 1 end]
  set order [list [lindex $current 0]]
  while { [llength $remaining] } {
    lassign $current inst x y
    set best 0
    set best_distance -1
    set k 0
    foreach flop $remaining {
      set distance [expr { abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $k
        set best_distance $distance
      }
      incr k
    }
    set current [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    lappend order [lindex $current 0]
  }
  return $order
}

# order: bands of equal count from south to north, one a chain, each walked
# from its west end
set chain_index 0
set chains {}
foreach { domain count } $domains {
  if { ![info exists members($domain)] } {
    utl::error FLW 944 "no scan flops in the $domain domain"
  }
  set flops {}
  foreach inst $members($domain) {
    lassign [center $inst] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  for { set band 0 } { $band < $count } { incr band } {
    set first [expr { $band * $total / $count }]
    set last [expr { ($band + 1) * $total / $count - 1 }]
    set order [walk [lrange $flops $first $last]]
    if { $band == 0 && [info exists falling($domain)] } {
      set order [concat $falling($domain) $order]
    }
    set end [expr { [llength $order] - 1 }]
    set k $end
    while { $k > 0 && [first_stage [lindex $order $k] $domain] } {
      incr k -1
    }
    if { $k != $end } {
      set ordinary [lindex $order $k]
      set order [lreplace $order $k $k]
      lappend order $ordinary
    }
    lappend chains [list $chain_index $domain $order]
    incr chain_index
  }
}

# stitch
set scan_enable [port_net scan_en]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
foreach chain $chains {
  lassign $chain index domain order

  set input [port_net scan_in\[$index\]]
  set bterm [$block findBTerm scan_in\[$index\]]
  if { $input eq [$bterm getNet] } {
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
    [$buffer findITerm A] connect $input
    set input [odb::dbNet_create $block scan_in_buffered_$index]
    [$buffer findITerm X] connect $input
    place_at_port $buffer $bterm
  } else {
    place_at_port [[net_driver $input] getInst] $bterm
  }

  foreach inst $order {
    if { $input eq "NULL" } {
      utl::error FLW 945 "chain $index has no net to feed [$inst getName]"
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $input
    set input [[$inst findITerm Q] getNet]
    if { $input eq "NULL" } {
      set input [odb::dbNet_create $block scan_q_[$inst getId]]
      [$inst findITerm Q] connect $input
    }
  }

  # the RTL ties scan_out low: the port buffer (or the port) now takes the chain end
  set bterm [$block findBTerm scan_out\[$index\]]
  set net [$bterm getNet]
  set driver [net_driver $net]
  if { $driver ne "NULL" && [is_buffer [$driver getInst]] } {
    set sink [[$driver getInst] findITerm A]
    set old [$sink getNet]
    $sink disconnect
  } else {
    set old $net
    $bterm disconnect
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    set net [odb::dbNet_create $block scan_out_buffered_$index]
    $bterm connect $net
    [$buffer findITerm X] connect $net
    set sink [$buffer findITerm A]
  }
  $sink connect $input
  place_at_port [$sink getInst] $bterm
  if { $old ne "NULL" && [llength [$old getBTerms]] == 0 } {
    set driver [net_driver $old]
    if { [llength [$old getITerms]] == 1 && $driver ne "NULL"
         && [regexp {__conb_[0-9]+$} [[[$driver getInst] getMaster] getName]] } {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old
    }
  }

  utl::report [format "scan chain %d (%s): %d flops, %s to %s" $index $domain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# scan_en tree of leaves, branches and trunks over 80, 400 and 1400 um tiles;
# left to repair_design, the 10,000 enables became one chain of 18 buffers
set pins {}
foreach iterm [$scan_enable getITerms] {
  if { [$iterm isInputSignal] } {
    lappend pins $iterm
  }
}
set pins [buffer_tile $scan_enable $pins [$db findMaster sky130_fd_sc_hd__buf_4] [expr { 80 * $dbu }] scan_enable_leaf]
set pins [buffer_tile $scan_enable $pins [$db findMaster sky130_fd_sc_hd__buf_8] [expr { 400 * $dbu }] scan_enable_branch]
set pins [buffer_tile $scan_enable $pins [$db findMaster sky130_fd_sc_hd__buf_16] [expr { 1400 * $dbu }] scan_enable_trunk]
utl::report "scan: scan_en reaches its enables through [llength $pins] trunk buffers"
