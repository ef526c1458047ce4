read_db $::env(ECO_START)
write_verilog $::env(ECO_WORK)/start.v

# cell places in um, for the patch's placement
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set places [open $::env(ECO_WORK)/places.txt w]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  puts $places "[$inst getName] [expr { double($x) / $scale }] [expr { double($y) / $scale }]"
}
close $places
