# AMMER-XBAR switch enables in the functional modes

# Hold the idle side's enable register at 0
# Sign-off and the hand-off views read this file after ammer_xbar.sdc and
# scan.sdc, the flow does not. The walk of ammer_xbar.sdc passes only
# buffers, and hold repair can put delay cells between an enable register
# and its stop gate: the constant then stands on a delay cell, and the
# register's other loads, the other side's synchronizer among them, see a
# register on a stopped clock with no arrival (unconstrained in func1g5).
# This walk passes delay cells too and must end on the register.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) in {func3g func1g5}} {
  set idle_side [expr {$::env(SIGNOFF_MODE) eq "func3g" ? "b" : "a"}]
  foreach switch {u_fab_switch u_link_switch} {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $switch.u_stop_$idle_side/B_N]] \
      -filter "direction == output"]
    while {[regexp {^sg13g2_(buf_|dlygate)} [get_property [get_cells -of_objects $driver] ref_name]]} {
      set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    }
    set register [get_cells -of_objects $driver]
    if {![string match sg13g2_*df* [get_property $register ref_name]]} {
      error "switch_enables.sdc: $switch.u_stop_$idle_side/B_N leads to [get_full_name $register], no register"
    }
    set_case_analysis 0 $driver
  }
}
