# Placement set-up

# Keep the placer's density down around the macro block
# Global routing overflowed in the spine, in the pin channel and at the
# channel's east mouth, where all the way logic leaves the block. The spine
# and the channel keep half their area free for wires, and the mouth stays
# free of cells that do not belong to the block.
source $::env(FLOORPLAN_TCL)
proc ::blockage { box density } {
  lassign $box x0 y0 x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]]
  if { $density == 0 } {
    $blockage setSoft
  } else {
    $blockage setMaxDensity $density
  }
  puts "Placement blockage [format {%.1f %.1f %.1f %.1f} $x0 $y0 $x1 $y1] at density [expr { $density == 0 ? "soft" : $density }]"
}
foreach channel $::floorplan_pin_channels {
  ::blockage $channel 50
  lassign $channel x0 y0 x1 y1
  ::blockage [list $x1 $y0 [expr { $x1 + 100 }] $y1] 0
}
foreach spine $::floorplan_spines {
  ::blockage $spine 50
}

# Place a group of cells in short rows next to the pins that feed it
# The cells stay FIRM through placement, so that each switch and its test
# clock mux keep the few microns of clock wire that the plan allows ahead of
# the tree, whatever the placer does with the logic they serve.
proc place_beside { ports patterns } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows [$block getRows]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set ys {}
  foreach port $ports {
    set box [[$block findBTerm $port] getBBox]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set target [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]

  # Collect the cells, clock path first
  set cells {}
  foreach pattern $patterns {
    foreach inst [$block getInsts] {
      if { [string match $pattern [$inst getName]] && [lsearch -exact $cells $inst] < 0 } {
        lappend cells $inst
      }
    }
  }
  if { $cells eq "" } {
    error "no cell matches $patterns"
  }

  # Start on the row nearest the pins, at the core's west edge
  set candidates {}
  foreach row $rows {
    set box [$row getBBox]
    if { [$box xMin] <= [$core xMin] + 2 * $site_width } {
      lappend candidates [list [expr { abs([$box yMin] - $target) }] [$box yMin] $row]
    }
  }
  set candidates [lsort -integer -index 0 $candidates]
  set limit [expr { [$core xMin] + 40 * [$block getDbUnitsPerMicron] }]
  set index 0
  set row_y [lindex $candidates $index 1]
  set row [lindex $candidates $index 2]
  set x [expr { [$core xMin] + 4 * $site_width }]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if { $x + $width > $limit } {
      incr index
      set row_y [lindex $candidates $index 1]
      set row [lindex $candidates $index 2]
      set x [expr { [$core xMin] + 4 * $site_width }]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    set x [expr { $x + $width }]
  }
  puts "Clock source beside $ports: [llength $cells] cells on [expr { $index + 1 }] rows"
}

# Place each switch and its test clock mux at its pin pair
place_beside {link_a link_b} {u_link_switch.u_gate_* u_link_switch.u_merge u_link_test_mux.* u_link_switch.*}
place_beside {fab_a fab_b} {u_fab_switch.u_gate_* u_fab_switch.u_merge u_fab_test_mux.* u_fab_switch.*}
place_beside {pclk} {u_apb_test_mux.*}
