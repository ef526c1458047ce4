source [file join [file dirname [info script]] eco_edit.tcl]

namespace eval eco {
  variable intended [dict create]
}

# The spares and their tie nets are dont_touch, which makes the database
# refuse any change of their connections. The flag is lifted for the move
# alone, so a spare that the stepping uses stays dont_touch afterwards.
proc eco::move { cell pin from to } {
  variable insts
  variable touched
  variable intended
  if { ![dict exists $insts $cell] } {
    error "eco: no cell $cell"
  }
  set inst [dict get $insts $cell]
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "eco: $cell has no pin $pin"
  }
  set old [$iterm getNet]
  set old_name [expr { $old eq "NULL" ? "" : [string map {\\ ""} [$old getName]] }]
  if { $old_name ne $from } {
    error "eco: $cell/$pin is on {$old_name}, expected {$from}"
  }
  set new [net $to]

  set held {}
  foreach object [list $inst $old $new] {
    if { $object ne "NULL" && [$object isDoNotTouch] } {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if { $old ne "NULL" } {
    $iterm disconnect
    dict set touched $from 1
  }
  $iterm connect $new
  foreach object $held {
    $object setDoNotTouch 1
  }

  dict set touched $to 1
  dict set intended [list $cell $pin] $to
}
