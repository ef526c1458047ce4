set root [file dirname [file dirname [file normalize [info script]]]]
set sram_mw $::env(SRAM_MW)
set out [expr { [info exists ::env(IR_DIR)] ? $::env(IR_DIR) : "$root/build/integration" }]
file mkdir $out

read_db $root/build/ixia_sfp/results/sky130hd/ixia_sfp/closure/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The flow's RC setting leaves the cuts at its extraction values (via4 at
# 0.006 ohm), which would hide the met5 to met4 step. Take each cut's
# resistance from the kit's nominal technology LEF instead.
set lef [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
set layer ""
set cut_ohms [dict create]
while { [gets $lef line] >= 0 } {
  regexp {^LAYER\s+(\S+)\s*$} $line -> layer
  if { [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] } {
    dict set cut_ohms $layer $ohms
  }
}
close $lef
foreach tech_layer [$tech getLayers] {
  if { [$tech_layer getType] ne "CUT" } {
    continue
  }
  set name [$tech_layer getName]
  if { ![dict exists $cut_ohms $name] } {
    utl::error FLW 951 "no resistance for $name in the technology LEF"
  }
  $tech_layer setResistance [dict get $cut_ohms $name]
}

set_pdnsim_net_voltage -net VDD -voltage 1.8
set_pdnsim_net_voltage -net VSS -voltage 0

# cell power on the sustained workload, from the last sign-off's power report
set table [open $root/build/signoff/ixia_sfp/power/instances.tsv]
gets $table
set power [dict create]
while { [gets $table line] >= 0 } {
  lassign [split $line \t] name cell internal switching leakage total
  dict set power $name $total
}
close $table

set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [dict exists $power $name] } {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $power $name]
    incr matched
  }
}
if { $matched != [dict size $power] } {
  utl::error FLW 952 "[expr { [dict size $power] - $matched }] instances of the power report are not in the database"
}

# srams at the power under study
set srams 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr { $sram_mw * 1e-3 }]
    incr srams
  }
}
puts "power of $matched instances set, $srams srams at $sram_mw mW"
if { $srams == 0 } {
  utl::error FLW 953 "no sram found"
}

foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out/${net}_${sram_mw}mW.voltage.csv
}
