# Placed timing report

# Load the placed design at both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(PLACED_REPORT_ODB)
read_sdc $::env(AX_SDC_FILE)
source [file join [file dirname [info script]] hooks corner_rc.tcl]
estimate_parasitics -placement
set mode [expr { [info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func3g" }]
puts "Placed timing of $::env(PLACED_REPORT_ODB) in $mode at the slow corner"

# Report slack by clock
foreach clock {fab_a fab_b link_a link_b pclk} {
  if { [llength [get_clocks -quiet $clock]] == 0 } {
    continue
  }
  set paths [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock] -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths {
    set tns [expr { $tns + [get_property $path slack] }]
  }
  set slacks [lmap path $paths { get_property $path slack }]
  if { $slacks eq "" } {
    set slacks [lmap path [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock]] { get_property $path slack }]
  }
  if { $slacks eq "" } {
    error "no path ends on $clock"
  }
  set wns($clock) [tcl::mathfunc::min {*}$slacks]
  puts [format "clock %s wns %.3f tns %.2f failing %d" $clock $wns($clock) $tns [llength $paths]]
}

# Report the named paths on their own
proc report_named { name args } {
  set path [lindex [find_timing_paths -path_delay max -corner slow {*}$args] 0]
  if { $path eq "" } {
    error "no path for $name"
  }
  puts [format "path %s slack %.3f from %s to %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if { $mode eq "func3g" } {
  set data_pins [concat [get_pins */D] [get_pins */GATE]]
  report_named credit_full_to_egress -from [get_cells g_port*.u_port.u_egress.rd_gray_seen*] -to $data_pins
  report_named crossbar_data_to_egress -from [get_cells g_port*.u_port.u_ingress.*word*] \
    -to [get_pins g_port*.u_port.u_egress.g_word*/D]
  report_named sram_read -from [get_pins u_route.g_way*.u_way.u_sram.u_macro/A_DOUT*]
}

# Show the worst paths of the fabric clock in full
set clock [expr { $mode eq "func3g" ? "fab_a" : "fab_b" }]
report_checks -path_delay max -corner slow -path_group $clock -group_path_count 5 -endpoint_path_count 1 \
  -format full -fields {fanout cap slew} -digits 3

# Hold the fabric clock to its placed goal
# func3g may miss by 5% of the period before the tree, func1g5 must meet.
set limit [expr { $mode eq "func3g" ? -0.35 : 0.0 }]
if { $wns($clock) < $limit } {
  puts [format "FAIL: %s WNS %.3f ns in %s, against %.2f ns" $clock $wns($clock) $mode $limit]
  exit 1
}
puts [format "Placed timing passed: %s WNS %.3f ns in %s, against %.2f ns" $clock $wns($clock) $mode $limit]
