add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# met5 belongs to the chip. Its grid repeats every 39.44 um, 46 periods in the
# die height, so that copies abutting north to south stay on it. The chip
# draws the VSS strap 6.00 um above the south edge, in the margin, and the
# block carries the other 91 straps, VDD first at 25.72 um, as its pins.
# Each net then crosses every strip between an SRAM row and the core edge,
# which pdngen would otherwise repair with met5 off the chip's grid.
set block [ord::get_db_block]
set core_lly [expr { double([[$block getCoreArea] yMin]) / [$block getDbUnitsPerMicron] }]
set chip_pitch 39.44
set chip_vss_phase 6.00
set met5_offset [expr { fmod($chip_vss_phase + $chip_pitch / 2 - $core_lly + $chip_pitch, $chip_pitch) }]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.6 -offset 13.8
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch $chip_pitch -offset $met5_offset \
  -spacing [expr { $chip_pitch / 2 - 3.2 }] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings (met4) joined to the met5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) \
  -halo [lrepeat 4 $::env(SRAM_KEEPOUT)]
add_pdn_connect -grid sram -layers {met4 met5}
