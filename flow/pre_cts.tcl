source $::env(HOOKS)/padding.tcl
source $::env(HOOKS)/clock_tree.tcl

ixia_clock::detach_sram_pins clk
if { $::env(CLOCK_TRUNK) } {
  set tap_nets [ixia_clock::build_trunk clk sky130_fd_sc_hd__clkbuf_16]
  set tree_nets [ixia_clock::tree_nets $tap_nets {ring_clk}]
  utl::report "clock: the tree builder works on [llength $tree_nets] nets"
  # the flow's own arguments, with the nets below the trunk
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels \
    -clk_nets [join $tree_nets]]
}
