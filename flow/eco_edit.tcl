# edits by name, with the names written without escapes
namespace eval eco {
  variable insts [dict create]
  variable nets [dict create]
  variable added {}
  variable touched [dict create]
}

foreach inst [$block getInsts] {
  dict set eco::insts [string map {\\ ""} [$inst getName]] $inst
}
foreach net [$block getNets] {
  dict set eco::nets [string map {\\ ""} [$net getName]] $net
}

proc eco::database_name { name } {
  if { [string first "/" $name] >= 0 } {
    return [string map {[ \\[ ] \\]} $name]
  }
  return $name
}

proc eco::net { name } {
  variable nets
  if { ![dict exists $nets $name] } {
    error "eco: no net $name"
  }
  return [dict get $nets $name]
}

proc eco::new_net { name } {
  variable nets
  variable touched
  set net [odb::dbNet_create [ord::get_db_block] [database_name $name]]
  dict set nets $name $net
  dict set touched $name 1
}

proc eco::new_cell { master_name name pins x y } {
  variable insts
  variable added
  variable touched
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master [database_name $name]]
  if { $inst eq "NULL" } {
    error "eco: cannot create $name"
  }
  set scale [$block getDbUnitsPerMicron]
  $inst setLocation [expr { round($x * $scale) }] [expr { round($y * $scale) }]
  $inst setPlacementStatus PLACED
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      error "eco: $master_name has no pin $pin"
    }
    $iterm connect [net $net_name]
    dict set touched $net_name 1
  }
  dict set insts $name $inst
  lappend added $inst
}

proc eco::reconnect { cell pin net_name } {
  variable insts
  variable touched
  set iterm [[dict get $insts $cell] findITerm $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    dict set touched [string map {\\ ""} [$old getName]] 1
  }
  $iterm disconnect
  $iterm connect [net $net_name]
  dict set touched $net_name 1
}
