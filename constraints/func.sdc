create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name ring_clk -period 100 [get_ports ring_clk]

# The physical flow leaves scan_en and scan_mode free, so that the shift paths
# also get hold repair. Sign-off sets SIGNOFF_MODE and holds them at 0.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # no shift in functional operation, clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # reset synchronizers and srams in functional use
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # scan_en changes only between shift and capture, a full 50 ns shift period
  # ahead of the next edge. Bounding it to that keeps repair from chasing the
  # 80 MHz clock on a net that no sign-off mode times.
  set_max_delay 50 -from [get_ports scan_en]
}

# The flow reads a copy of this file from its results folder, so the shared
# files are looked up beside SDC_FILE when they are not beside the copy.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists $constraints_dir/environment.tcl] && [info exists ::env(SDC_FILE)]} {
  set constraints_dir [file dirname [file normalize $::env(SDC_FILE)]]
}
source $constraints_dir/environment.tcl
source $constraints_dir/interfaces.tcl
source $constraints_dir/crossings.tcl
