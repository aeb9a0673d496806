# Pin regions

source $::env(FLOORPLAN_TCL)

# Give each group its edge range, first matching group wins
set taken [dict create]
foreach group $::floorplan_pins {
  lassign $group edge low high patterns
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_name $port]
      if { ![dict exists $taken $name] } {
        dict set taken $name 1
        lappend names $name
      }
    }
  }
  if { $names eq "" } {
    error "no port for pin group $patterns"
  }
  puts "Pins $patterns: [llength $names] on $edge $low-$high"
  set_io_pin_constraint -pin_names $names -region $edge:$low-$high
}
