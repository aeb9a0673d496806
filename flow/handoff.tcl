# Hand-off views of the final layout

set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set view $::env(VIEW)
set constraints $root/constraints
if {[info exists ::env(CONSTRAINTS)] && $::env(CONSTRAINTS) ne ""} {
  set constraints $::env(CONSTRAINTS)
}
set out $::env(OUT)

# Name the Liberty and supply of each corner
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
array set supply {slow 1.08 typ 1.20 fast 1.32}

# Read the constraints of one mode
proc read_constraints {mode} {
  global constraints
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  source $constraints/ammer_xbar.sdc
  source $constraints/scan.sdc
  source $constraints/switch_enables.sdc
}

# Turn a model's supply ports into supply pins
# write_timing_model gives VDD and VSS as plain input pins; they become
# pg_pin groups on a voltage map, as in the kit's libraries.
proc supply_pins {file voltage} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set count 0
  foreach {name type value} [list VDD primary_power $voltage VSS primary_ground 0.0] {
    set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    incr count [regsub $pattern $text "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }" text]
    set map "  voltage_map ($name, $value);\n"
    incr count [regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$map" text]
  }
  if {$count != 4} {
    error "handoff.tcl: supply pins of $file not found"
  }
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

# Take the hand-off load back out of a model's output pins
# The SPEF of a model session carries the load at every output port, and
# write_timing_model gives each port the capacitance it sees; a parent
# would count its own load twice.
proc output_capacitance {file load} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pattern {pin\("[^"]+"\) \{\s*direction : output;\s*capacitance : ([0-9.]+)}
  set edited ""
  set start 0
  set count 0
  while {[regexp -start $start -indices $pattern $text match value]} {
    set capacitance [expr {[string range $text {*}$value] - $load}]
    if {$capacitance < 0} {
      error "handoff.tcl: an output pin of $file has less than $load pF"
    }
    append edited [string range $text $start [expr {[lindex $value 0] - 1}]]
    append edited [format %.4f $capacitance]
    set start [expr {[lindex $value 1] + 1}]
    incr count
  }
  append edited [string range $text $start end]
  if {$count != [llength [all_outputs]]} {
    error "handoff.tcl: $count output pins in $file, [llength [all_outputs]] in the design"
  }
  set handle [open $file w]
  puts -nonewline $handle $edited
  close $handle
}

switch $view {
  physical {
    read_db $::env(ODB)
    write_abstract_lef -bloat_occupied_layers $out.lef
    write_verilog $out.v
    write_verilog -include_pwr_gnd $out.pg.v
  }
  sdc {
    set corner slow
    define_corners $corner
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
    read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
    read_db $::env(ODB)
    read_constraints $::env(MODE)
    write_sdc -no_timestamp -digits 4 $out
  }
  timing {
    # Load one corner only, since a second corner's clock arrivals can reach
    # the model. Leave out set_driving_cell, which the model would count
    # into every arc, and the generated clock on link_clk_out, which would
    # give that port arcs related to itself instead of to the link clock.
    # The SPEF must carry the hand-off load at every output port, because
    # write_timing_model sets set_load aside and its output tables follow
    # only the driver cell, not the wire between it and the port.
    set corner $::env(CORNER)
    set mode $::env(MODE)
    define_corners $corner
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
    read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib
    read_db $::env(ODB)
    rename set_driving_cell ::handoff_set_driving_cell
    proc set_driving_cell {args} {}
    read_constraints $mode
    rename set_driving_cell {}
    rename ::handoff_set_driving_cell set_driving_cell
    set forwarded [get_clocks -quiet link_clk_out]
    if {$forwarded ne ""} {
      delete_generated_clock $forwarded
    }
    read_spef -corner $corner $::env(SPEF)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ammer_xbar_${mode}_$corner -cell_name ammer_xbar $out
    output_capacitance $out $::env(LOAD)
    supply_pins $out $supply($corner)
  }
  default {
    error "handoff.tcl: unknown view $view (physical, sdc or timing)"
  }
}
puts "handoff.tcl: wrote the $view view to $out"
