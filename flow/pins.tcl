set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lly [expr { double([$core yMin]) / $dbu }]
set core_ury [expr { double([$core yMax]) / $dbu }]

# the rows of SRAMs, as the macro placement will set them
set sram [[ord::get_db] findMaster $::env(SRAM_MASTER)]
set sram_height [expr { double([$sram getHeight]) / $dbu }]
set south_top [expr { $core_lly + $::env(SRAM_EDGE_MARGIN) + $sram_height }]
set north_bottom [expr { $core_ury - $::env(SRAM_EDGE_MARGIN) - $sram_height }]

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set ports {}
    foreach port [get_ports $pattern] {
      lappend ports [get_full_name $port]
    }
    if { $ports eq "" } {
      utl::error FLW 911 "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $ports]
  }
  return $names
}

proc pin_region { side low high names } {
  set_io_pin_constraint -pin_names $names -region $side:[format %.2f $low]-[format %.2f $high] \
    -group -order
}

# west, from north to south: photon input beside the FIFO, clock and reset
# in the central channel, ring and scan control in the free south-west corner
pin_region left [expr { $north_bottom + 20 }] [expr { $core_ury - 20 }] \
  [port_names {tag_ready tag_valid tag_data[*]}]
set middle [expr { ($south_top + $north_bottom) / 2 }]
pin_region left [expr { $middle - 40 }] [expr { $middle + 40 }] [port_names {clk rst_n}]
pin_region left [expr { $core_lly + 20 }] [expr { $south_top - 20 }] \
  [port_names {scan_mode scan_en scan_in[*] ring_clk ring_rst_n ring_en ring_cap ring_upd ring_sdi ring_sdo}]

# east, in the central channel: telemetry, surface record, then the chain ends
pin_region right [expr { $south_top + 20 }] [expr { $north_bottom - 20 }] \
  [port_names {tlm_valid tlm_ready tlm_data[*] srf_valid srf_ready srf_data[*] scan_out[*]}]

place_pins -hor_layers met3 -ver_layers met2 \
  -exclude top:* -exclude bottom:* -min_distance 4 -min_distance_in_tracks
