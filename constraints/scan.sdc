# AMMER-XBAR scan port constraints

# Read this file after ammer_xbar.sdc, in the same session and mode
set flow [expr {![info exists ::env(SIGNOFF_MODE)]}]
set mode [expr {$flow ? "func3g" : $::env(SIGNOFF_MODE)}]

set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# Hold scan_en in the functional modes
# The chip runs with scan_en at 0 outside test. Shift leaves it free so that
# the capture cycle is timed on tck across the link, fabric and APB trees as
# well as the shift, and the flow leaves it free to repair hold on both.
if {!$flow && $mode ne "shift"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Time the scan ports on tck
if {$flow || $mode eq "shift"} {
  set outside [at_mean_arrival tck]
  set shift_inputs [concat [get_ports scan_en] $scan_inputs]
  set_input_delay {*}$outside -max 10.0 $shift_inputs
  set_input_delay {*}$outside -min 0.0 $shift_inputs
  set_output_delay {*}$outside -max 10.0 $scan_outputs
  set_output_delay {*}$outside -min 0.0 $scan_outputs
}

# Time the chain ends on their own clock
# Each chain stays inside one functional domain, and the scan input of its
# first register is timed in the functional modes too. Each port therefore
# takes 40% (input) or 45% (output) of the period of the clock that
# reaches its register. A port that meets no register is not stitched yet,
# and one whose register runs on a stopped clock needs no delay.
if {$mode ne "shift"} {
  # Judge the chain's clock among the func3g clocks only in the flow.
  # all_registers -clock follows a clock through the switch's merge gate
  # whatever the case analysis holds there, so with every clock created
  # each link register is also listed under link_b and each fabric register
  # under fab_b. The flow times the chains in func3g, so only its clocks
  # can own a chain.
  set functional {fab_a link_a pclk fab_b link_b}
  if {$flow} {
    set functional {fab_a link_a pclk}
  }
  set registers {}
  foreach register [all_registers -cells] {
    dict set registers [get_full_name $register] {}
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name in $functional} {
      foreach register [all_registers -cells -clock $clock] {
        dict lappend registers [get_full_name $register] $name
      }
    }
  }
  set extra [expr {$flow ? "-add_delay" : ""}]

  foreach port [concat $scan_inputs $scan_outputs] {
    set name [get_name $port]
    if {[sta::port_direction $port] eq "input"} {
      set cells [get_fanout -from $port -flat -only_cells -endpoints_only]
      set share 0.40
    } else {
      set cells [get_fanin -to $port -flat -only_cells -startpoints_only]
      set share 0.45
    }
    set met 0
    set clocks {}
    foreach cell $cells {
      set cell_name [get_full_name $cell]
      if {[dict exists $registers $cell_name]} {
        incr met
        foreach clock [dict get $registers $cell_name] {
          if {$clock ni $clocks} {
            lappend clocks $clock
          }
        }
      }
    }
    if {$met == 0} {
      puts "scan.sdc: $name meets no register, taken as not stitched"
      continue
    }
    if {[llength $clocks] == 0} {
      puts "scan.sdc: $name meets only registers on a stopped clock"
      continue
    }
    if {[llength $clocks] > 1} {
      error "scan.sdc: $name meets registers of the clocks $clocks, where a chain must stay inside one"
    }
    set clock [lindex $clocks 0]
    set limit [expr {$share * [get_property [get_clocks $clock] period]}]
    if {![info exists outside_of($clock)]} {
      set outside_of($clock) [at_mean_arrival $clock]
    }
    set outside $outside_of($clock)
    if {[sta::port_direction $port] eq "input"} {
      set_input_delay {*}$outside -max $limit {*}$extra $port
      set_input_delay {*}$outside -min 0.0 {*}$extra $port
    } else {
      set_output_delay {*}$outside -max $limit {*}$extra $port
      set_output_delay {*}$outside -min 0.0 {*}$extra $port
    }
  }
}
