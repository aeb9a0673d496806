# Route-table macros

source $::env(FLOORPLAN_TCL)

# Fill the slots in way order
set macros {}
foreach cell [get_cells -filter "ref_name == $::floorplan_macro_master"] {
  lappend macros [[sta::sta_to_db_inst $cell] getName]
}
set macros [lsort -dictionary $macros]
if { [llength $macros] != [llength $::floorplan_macro_slots] } {
  error "[llength $macros] macros for [llength $::floorplan_macro_slots] slots"
}
foreach name $macros slot $::floorplan_macro_slots {
  lassign $slot x y orientation
  puts "Placing $name at $x $y $orientation"
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
