# the saturation event registers, kept through the dead-logic sweep, take
# scan flops as any other register
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match "lane*.bank/sat_event*" [string map {\\ ""} [$inst getName]]] } {
    $inst setDoNotTouch 0
  }
}

set_dft_config -clock_mixing no_mix
scan_replace

# scan_replace picks the twins with a second output (sdfrbp for dfrtp, sedfxbp
# for edfxtp), which are larger; nothing reads Q_N, so they become the
# one-output twins again
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(sky130_fd_sc_hd__s(?:e?)df[rsx])bp_([0-9]+)$} $name -> stem drive] } {
    continue
  }
  set twin [$db findMaster ${stem}tp_$drive]
  if { $twin eq "NULL" } {
    continue
  }
  if { [[$inst findITerm Q_N] getNet] ne "NULL" } {
    utl::error FLW 931 "[$inst getName] drives Q_N and keeps $name"
  }
  set instance_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $instance_name]
  foreach { pin net } $nets {
    [$inst findITerm $pin] connect $net
  }
  incr swapped
}
utl::report "scan: $swapped two-output scan flops swapped for their one-output twins"
