# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Read the sign-off run's parasitics of each corner where they are given,
# else extract the routed wires at nominal RC for both
if { [info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)] } {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_before.spef
  read_spef $::env(RESULTS_DIR)/eco_before.spef
}
puts "ECO: slack before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Record every cell's master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Remove chains of single-load buffers
# Repair at the tree stage strung 47 buffers in series on one side path,
# which then missed by 1.7 ns. Their nets are unrouted below with the rest
# of the changed nets.
remove_fillers
set chain {}
set chain_nets {}
foreach inst [$block getInsts] {
  if { ![string match rebuffer* [$inst getName]] } {
    continue
  }
  set output [$inst findITerm X]
  set input [$inst findITerm A]
  if { $output eq "NULL" || $input eq "NULL" } {
    continue
  }
  if { [llength [[$output getNet] getITerms]] == 2 } {
    lappend chain [$inst getName]
    lappend chain_nets [[$input getNet] getName] [[$output getNet] getName]
  }
}
puts "ECO: [llength $chain] buffers in single-load chains"
if { [llength $chain] > 0 } {
  remove_buffers {*}$chain
}

# Estimate changed nets from placement
# The global router skips every net that has detailed wires, and the
# guides kept in the routed database do not join every pin of some nets, so
# repair stopped when it estimated a changed net from them (RSZ-0074,
# GRT-0703). Repair therefore estimates changed nets from placement and
# keeps the extracted parasitics of every other net.
estimate_parasitics -placement
if { [info exists ::env(ECO_SPEF_SLOW)] && [info exists ::env(ECO_SPEF_FAST)] } {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
} else {
  read_spef $::env(RESULTS_DIR)/eco_before.spef
}
puts "ECO: slack after the chains were removed"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair with the routed parasitics
repair_design_helper
repair_timing_helper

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

# Unroute every net that touches a new, resized or moved cell
# The global router routes only nets without wires, and the detailed router
# keeps every wire that it finds, so each changed net loses its old wire
# here.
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
foreach name $chain_nets {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    dict set touched $name $net
  }
}
# Unroute every net at a block pin or a macro pin too
# Repair on routed nets leaves off-grid, non-orthogonal wire pieces at such
# pins, and the detailed router stops on them (DRT-1010).
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  set at_edge [expr { [llength [$net getBTerms]] > 0 }]
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set at_edge 1
    }
  }
  if { $at_edge } {
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route again"
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_iterations 60 -allow_congestion -verbose

# Route the changed nets, mend antennas and fill the rows again
# Rerouted long nets can break the antenna rule again, so diodes are added
# and routed once more where they do.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
if { [repair_antennas] } {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database as the fill stage of this variant
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
