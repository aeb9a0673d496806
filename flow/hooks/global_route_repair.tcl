# Repair after global routing

# Repair slew and capacitance on the global routes
# The stock stage follows each repair with an incremental route that must
# end without overflow. On the closing run's trees the first route ended
# with the west margin beside the SRAM block exactly at capacity, and the
# incremental route after this repair (305 buffers) ended one edge over
# (GRT-0116). The incremental routes here may leave overflow, and the full
# route at the end of the stage is the one that the overflow check judges.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Repair setup on the global routes
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Route every net again with the stage's rounds against congestion
grt::clear_route_guides
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Repair slew and load on the final routes, and route every net once more
# The full route above detours nets round the congested channels, and on
# the closing run of runs/grt_7.rst those detours left a 0.772 pF net and a
# 5.3 ns slew at a register input, which made the stage's setup -1.892 ns
# (recovery from fab_rst_n). The repair splits such nets where the final
# routes run, and the route after it is again a full one, so that the
# overflow check judges a route made with the stage's rounds.
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
grt::clear_route_guides
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Repair antennas on the global routes
# The clock tree's kept nets are released for the diodes, since a diode on
# a kept net stops the repair (ODB-0373), and are kept again after it.
set kept_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
    lappend kept_nets $net
  }
}
repair_antennas -iterations 5
foreach net $kept_nets {
  $net setDoNotTouch 1
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Report the stage's timing
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
