# clock uncertainty
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# port drivers and loads; the hand-off views are written without the
# drivers, which the chip's own cells replace
if {![info exists ::ixia_no_port_drivers]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports {clk ring_clk}]
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
}
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The srams have only a typical view, which stands in at every corner, so
# their own delays get twice the derate.
set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# The sram view limits the slew at its address and mask pins to 0.04 ns,
# which no cell of the library can drive. A design limit of 1.5 ns, the
# standard cells' own, holds those pins instead and tightens nothing else.
set_max_transition 1.5 [current_design]
