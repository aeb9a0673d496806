# Timing ECO on the routed database
#
# Repairs setup, slew and capacitance on the routed design with its own
# extracted parasitics, keeps every wire that the repair does not touch,
# and routes only the changed nets again. The result is written as the fill
# stage of this variant, from which the stock report and GDS steps run.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Wire capacitance of each corner for the nets that repair changes
source [file join [file dirname $::env(FASTROUTE_TCL)] corner_rc.tcl]

# Read the routed design's extraction at each corner
# The report stage extracts at nominal RC (6_final.spef). Sign-off scales
# the extraction rules' capacitance by 1.12 at the slow corner and 0.88 at
# the fast one, so each corner gets a copy with its capacitance unit scaled
# the same way.
set spef_in [file join $::env(RESULTS_DIR) 6_final.spef]
proc ::eco_scaled_spef { source corner scale } {
  set target [file join $::env(RESULTS_DIR) eco_$corner.spef]
  set in [open $source r]
  set out [open $target w]
  set found 0
  while { [gets $in line] >= 0 } {
    if { !$found && [regexp {^\*C_UNIT\s+1\s+PF\s*$} $line] } {
      set line "*C_UNIT $scale PF"
      set found 1
    }
    puts $out $line
  }
  close $in
  close $out
  if { !$found } {
    error "eco: no '*C_UNIT 1 PF' line in $source"
  }
  return $target
}
set ::eco_spef_slow [::eco_scaled_spef $spef_in slow 1.12]
set ::eco_spef_fast [::eco_scaled_spef $spef_in fast 0.88]
proc ::eco_read_spef { } {
  read_spef -corner slow $::eco_spef_slow
  read_spef -corner fast $::eco_spef_fast
}
::eco_read_spef
puts "ECO: slack before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators

# Record every cell's master and place, and every routed net's pins
proc ::eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    dict set pins_before [$net getName] [::eco_net_pins $net]
  }
}

# Estimate changed nets from placement and keep the extraction elsewhere
# Estimates from the kept guides stopped repair at nets whose guides do not
# reach every pin (RSZ-0074, runs/eco_1.rst), and repair under an
# incremental global route stopped where a removed buffer joined two nets
# (GRT-0703), so the router is started only after the repair.
remove_fillers
estimate_parasitics -placement
::eco_read_spef

# Repair slew and capacitance, then setup with a margin for the new wires,
# then hold again
set ::env(TNS_END_PERCENT) 100
if { ![info exists ::env(ECO_SETUP_MARGIN)] } {
  error "eco: ECO_SETUP_MARGIN is not set"
}
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
puts "ECO: slack after repair, changed nets estimated from placement"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Legalize only new and resized cells
# Every other placed cell is locked during legalization, so that the
# detailed placer does not shift neighbours whose wires would then have
# to be routed again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name] } {
    continue
  }
  if { [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Unroute every net whose cells or pins changed
# A net that lost or gained a pin, whose driver or load was resized or
# moved, or which a removed buffer merged into another, keeps no wire.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [::eco_net_pins $net] } {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route again"

# Unroute any wire that holds a diagonal step
# The detailed router refuses such wires (DRT-1010); an earlier repair on
# this database left them at block and SRAM pins (runs/eco_1.rst).
set bent 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous {}
  set diagonal 0
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
         || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE } {
      set previous {}
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint] 0 1]
      if { $previous ne "" && [lindex $point 0] != [lindex $previous 0]
           && [lindex $point 1] != [lindex $previous 1] } {
        set diagonal 1
        break
      }
      set previous $point
    }
  }
  if { $diagonal } {
    puts "ECO: diagonal wire on [$net getName], routed again"
    odb::dbWire_destroy [$net getWire]
    incr bent
  }
}
puts "ECO: $bent nets with diagonal wires routed again"

# Route the changed nets globally, then in detail
# The global router routes only the nets that have no wires, and it does
# not count the wires that stay; an incremental route from the kept guides
# counted none of them either. The detailed router then routes the new
# guides around the wires that stay.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_iterations 60 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
set ::all_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$::all_args

# Mend antennas on the new wires and connect the supplies as the flow does
source [file join [file dirname $::env(FASTROUTE_TCL)] detail_route_antennas.tcl]

# Fill the rows again and check the result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if { ![design_is_routed] } {
  error "eco: unrouted nets remain"
}
# Write the database as the fill stage of this variant
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
