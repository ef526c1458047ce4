source $::env(HOOKS)/spares.tcl
source $::env(HOOKS)/scan_stitch.tcl
