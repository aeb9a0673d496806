# Placement checks

set failures 0
proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Load the placed design at both corners
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]

# Count every object query in the SDC that finds nothing
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::checked_$command
  proc ::$command { args } [string map [list COMMAND $command] {
    set result [checked_COMMAND {*}$args]
    if { $result eq "" } {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
}
puts "Reading $::env(AX_SDC_FILE)"
read_sdc $::env(AX_SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ""
  rename ::checked_$command ::$command
}
foreach query $::unmatched {
  fail "constraint matches nothing: $query"
}

# Find unconstrained endpoints and unclocked registers
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
check_setup -verbose

# Report slack and area at global placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area
foreach problem [sta::check_timing_cmd 0 0 0 1 1 0 0] {
  fail "[lindex $problem 0] ([llength [lrange $problem 1 end]] listed above)"
}

# Check the grid and every cell's supply pins
# The floorplanning mode skips the unlegalized cells, whose pins are joined
# below by net instead.
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    fail "supply $net: $message"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      incr unconnected
      if { $unconnected <= 10 } {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if { $unconnected } {
  fail "$unconnected supply pins unconnected"
}

# Check the macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { ![$inst isFixed] } {
    fail "macro $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    fail "macro $name is off the manufacturing grid"
  }
  if { [$inst getOrient] ni {R0 MX} } {
    fail "macro $name has orientation [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if { $name_a < $name_b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 } {
      fail "macros $name_a and $name_b overlap"
    }
  }
}
puts "Macros checked: [llength $macros]"

if { $failures } {
  error "placement check: $failures failures"
}
puts "Placement check passed"
