set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Each bank's saturation event register has no load until ECO 2, and the
# floorplan's dead-logic sweep would remove it. It is kept, so that the event
# is built and timed in the base, and a metal-only stepping only joins its
# output.
set kept 0
foreach inst [$block getInsts] {
  if { [string match "lane*.bank/sat_event*" [string map {\\ ""} [$inst getName]]] } {
    $inst setDoNotTouch 1
    incr kept
  }
}
if { $kept != $::env(NUM_SLOPES) } {
  utl::error FLW 903 "found $kept saturation event registers, expected $::env(NUM_SLOPES)"
}

# cell and macro area, with every flop already swapped for its scan twin
set cell_area 0.0
set macro_area 0.0
set sram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master getName] eq $::env(SRAM_MASTER) } {
    set macro_area [expr { $macro_area + $area }]
    incr sram_count
    set sram_width [expr { double([$master getWidth]) / $dbu }]
    set sram_height [expr { double([$master getHeight]) / $dbu }]
    continue
  }
  set name [$master getName]
  if { [regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $name -> flop] } {
    set twin [$db findMaster sky130_fd_sc_hd__s$flop]
    if { $twin ne "NULL" } {
      set area [expr { double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu }]
    }
  }
  set cell_area [expr { $cell_area + $area }]
}
if { $sram_count < 3 } {
  utl::error FLW 901 "found $sram_count instances of $::env(SRAM_MASTER), expected the FIFO and its banks"
}

# width from the north row: the FIFO and the first half of the banks
set banks [expr { $sram_count - 1 }]
set north [expr { 1 + ($banks + 1) / 2 }]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set core_width [expr { 2 * $::env(SRAM_END_MARGIN) + $north * $sram_width \
  + ($north - 1) * $::env(SRAM_GAP) }]
set core_width [expr { ceil($core_width / $site_width) * $site_width }]

# height from the utilization target
set utilization [expr { $::env(TARGET_UTILIZATION) / 100.0 }]
set core_height [expr { ($cell_area + $macro_area) / $utilization / $core_width }]
set core_height [expr { ceil($core_height / $row_height) * $row_height }]
set channel [expr { $core_height - 2 * ($sram_height + $::env(SRAM_EDGE_MARGIN)) }]
if { $channel < 100 } {
  utl::error FLW 902 "central channel of [format %.1f $channel] um is too narrow"
}

# core origin on the site grid
set margin_x [expr { ceil($::env(DIE_MARGIN) / $site_width) * $site_width }]
set margin_y [expr { ceil($::env(DIE_MARGIN) / $row_height) * $row_height }]
set core_urx [expr { $margin_x + $core_width }]
set core_ury [expr { $margin_y + $core_height }]
set ::env(CORE_AREA) [list $margin_x $margin_y $core_urx $core_ury]
set ::env(DIE_AREA) [list 0 0 [expr { $core_urx + $margin_x }] [expr { $core_ury + $margin_y }]]

utl::report "floorplan: $sram_count SRAMs, $north in the north row"
utl::report [format "floorplan: cell area %.0f um2 with scan, macro area %.0f um2" \
  $cell_area $macro_area]
utl::report [format "floorplan: core %.2f x %.2f um, aspect %.2f, channel %.1f um, utilization %.1f%%" \
  $core_width $core_height [expr { $core_width / $core_height }] $channel \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
