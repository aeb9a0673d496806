# Timing ECO on the routed database
#
# Mends setup, hold, SRAM input slew, fanout, tck's port buffer and the
# shift-mode timing of the APB outputs and resets on the routed design with its own extracted
# parasitics, keeps every wire that it does not touch, and routes only the
# changed nets again. flow/README.rst lists the steps in order. The result is written as
# the fill stage of this variant, from which the stock report and GDS steps
# run. OpenROAD reads this file as it runs it, so it must not be edited
# while an ECO runs.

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

# Delay cells at the ports that shift times against the mean tck arrival
# In shift every port is timed against the mean arrival of the tck
# registers. Outputs launched low in the APB tree missed their hold
# (apb_ready by 0.7 ps, runs/signoff_3.rst, and 22 bits of apb_rdata by up
# to 0.030 ns, runs/signoff_10.rst), and with the shortest delay cell
# apb_rdata still missed it by up to 0.036 ns at the fast corner on the
# third round's layout of runs/signoff_14.rst. The resets reach synchronizer stages
# clocked late in their trees: link_rst_n missed its removal by 0.110 ns
# (runs/signoff_10.rst), and apb_rst_n and fab_rst_n by 0.035 and 0.026 ns
# at the fast corner on the routed design of runs/signoff_14.rst
# (u_all_fab_reset and u_fab_reset). The flow's constraints time these
# ports in func3g only, where the APB budget leaves each output several
# nanoseconds of setup (8.3 ns or more at the slow corner there) and each
# reset is bounded by one fabric period (4.4 ns of recovery slack or more).
# The longest delay cell goes between each port and its net's cells, and
# the ECO stops if an output would keep less than 0.5 ns of setup. A later
# round finds the earlier round's cells and gives any of another length
# this one's.
proc ::eco_is_port_buffer { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc ::eco_port_delay { bterm cell } {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
  set name [string trimright $name _]
  set found ""
  set other 0
  foreach iterm [$net getITerms] {
    if { [string match sg13g2_dlygate* [[[$iterm getInst] getMaster] getName]] } {
      if { [string match eco_${name}_delay* [[$iterm getInst] getName]] } {
        set found [$iterm getInst]
      } else {
        set other 1
      }
    }
  }
  if { $found ne "" && [[$found getMaster] getName] eq $cell || $found eq "" && $other } {
    return 0
  }
  if { $found ne "" } {
    # An earlier round's cell of another length takes this one's
    replace_cell [string map {\\ ""} [$found getName]] $cell
  } else {
    insert_buffer -buffer_cell $cell -net [get_nets [string map {\\ ""} [$net getName]]] \
      -buffer_name eco_${name}_delay -net_name eco_${name}_net
  }
  if { [$bterm getIoType] eq "OUTPUT" } {
    set delay_pin [get_pins -of_objects [get_cells eco_${name}_delay*] -filter "direction == output"]
    set setup [get_property $delay_pin slack_max]
    if { $setup < 0.5 } {
      error [format "eco: a delay cell before %s leaves %.3f ns of setup" [$bterm getName] $setup]
    }
  }
  return 1
}
set port_delays 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { [string match apb_* $port] && [$bterm getIoType] eq "OUTPUT" } {
    incr port_delays [::eco_port_delay $bterm sg13g2_dlygate4sd3_1]
  } elseif { $port in {link_rst_n apb_rst_n fab_rst_n} } {
    incr port_delays [::eco_port_delay $bterm sg13g2_dlygate4sd3_1]
  }
}
puts "ECO: $port_delays delay cells at ports timed against the mean tck arrival"
# A replaced cell leaves the estimator's state stale (EST-0104 at the next
# insertion), so the start's estimate and extraction are taken again
if { $port_delays > 0 } {
  estimate_parasitics -placement
  ::eco_read_spef
}

# A buffer at tck
# The flow's port buffering leaves clock inputs out, and tck met the and2
# gates of its two clock switches and the APB clock's test mux with no
# buffer between; sign-off's electrical check asks for a buffer or pad at
# each port that switches (port_buffers on the first round's layout of
# runs/signoff_14.rst). An sg13g2_buf_8 beside the port drives them. Every
# tck path in shift starts behind it, and shift times the ports against
# the registers' own tck arrival.
set tck_net [[$block findBTerm tck] getNet]
set tck_buffered 0
foreach iterm [$tck_net getITerms] {
  if { [::eco_is_port_buffer [$iterm getInst]] } {
    set tck_buffered 1
  }
}
if { !$tck_buffered } {
  set tck_box [[lindex [[$block findBTerm tck] getBPins] 0] getBBox]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$tck_net getName]] \
    -location [list [expr { [$tck_box xMin] / double([$block getDbUnitsPerMicron]) }] \
                    [expr { [$tck_box yMin] / double([$block getDbUnitsPerMicron]) }]] \
    -buffer_name eco_tck_buffer -net_name eco_tck_net
  puts "ECO: tck buffered"
}

# Chains of buffers in series
# Setup repair strings buffers in series on side paths, each driving only
# the next, and a placement estimate hides what the chain itself costs. The
# routed design held a chain of 40 (rebuffer45537 to rebuffer45582), which
# alone gave g_port[0]'s flush_active_q its -0.505 ns, and the last ECO built
# one of 43 (runs/eco_2.rst). This returns every buffer of a chain of more
# than three whose output drives only the next cell, among the buffers
# that the filter accepts. Delay cells, which hold repair places on
# purpose, and clock nets are left alone.
proc ::eco_single_load { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
      if { $net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 } {
        return "NULL"
      }
      foreach other [$net getITerms] {
        if { [$other isInputSignal] } {
          return [$other getInst]
        }
      }
    }
  }
  return "NULL"
}
proc ::eco_chain_member { inst accept } {
  if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK") } {
      return 0
    }
  }
  return [{*}$accept $inst]
}
proc ::eco_buffer_chains { accept } {
  set block [ord::get_db_block]
  set members {}
  set chains 0
  foreach inst [$block getInsts] {
    if { ![::eco_chain_member $inst $accept] } {
      continue
    }
    # Start only at the head of a chain
    set head 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        foreach other [[$iterm getNet] getITerms] {
          if { [$other isOutputSignal] } {
            set driver [$other getInst]
            if { [::eco_chain_member $driver $accept] && [::eco_single_load $driver] eq $inst } {
              set head 0
            }
          }
        }
      }
    }
    if { !$head } {
      continue
    }
    set chain {}
    set current $inst
    while { 1 } {
      set next [::eco_single_load $current]
      if { $next eq "NULL" } {
        break
      }
      lappend chain [$current getName]
      if { ![::eco_chain_member $next $accept] } {
        break
      }
      set current $next
    }
    if { [llength $chain] > 3 } {
      incr chains
      puts "ECO: chain of [llength $chain] buffers from [lindex $chain 0] to [lindex $chain end]"
      lappend members {*}$chain
    }
  }
  return $members
}
proc ::eco_remove_buffers { names } {
  # remove_buffers with no argument strips every buffer, the tree too
  if { [llength $names] == 0 } {
    return
  }
  set plain [lmap name $names { string map {\\ ""} $name }]
  set cells [get_cells $plain]
  if { [llength $cells] != [llength $names] } {
    error "eco: [llength $names] buffers to remove, [llength $cells] found"
  }
  remove_buffers {*}$plain
}
proc ::eco_any_buffer { inst } {
  return 1
}
set old_chains [::eco_buffer_chains ::eco_any_buffer]
puts "ECO: [llength $old_chains] buffers in chains in the routed design"
::eco_remove_buffers $old_chains
puts "ECO: slack with the chains removed"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Bring the enable of the manager's best-key clock gate to its loads
# The scan unit's best key (u_manager.u_scan best_top and best_address, and
# the manager's best_phy) sits behind one clock gate, which the tree splits
# into a copy beside each cluster of its registers: on the first round's
# layout of runs/signoff_14.rst, 40 copies, 36 of them on the west side
# between x 35 and 805 um and 4 at best_phy in the north-east. The gate's
# enable joins the key comparison, computed beside the west registers,
# with a_valid, a_step and the job flags, and the placer put that join
# beside the flag registers, 1,569 um from the copies' median. The
# comparison's result crossed the die to the join, and the enable crossed
# back through a tree of 24 buffers, 1.8 ns in all; every one of that
# layout's 72 setup misses (-0.525 ns at sign-off) ends at a copy's enable.
# The join's gates that feed only the join go to the copies' median, each
# input from a driver further than 300 um gets an sg13g2_buf_8 beside that
# driver, the old tree and its diodes are removed, and a new one is built:
# an sg13g2_buf_8 beside each group of copies within a 250 um tile, an
# sg13g2_buf_16 beside the join that drives them, and sg13g2_buf_16
# repeaters about 700 um apart towards any group further than 1,000 um. A
# round that finds the join within 400 um of the median leaves it.
proc ::eco_xy { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
proc ::eco_apart { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}
proc ::eco_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
proc ::eco_is_plain_buffer { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc ::eco_pin_name { iterm } {
  return "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}
proc ::eco_take_join { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # The clock gates whose registers hold the best key
  set gates {}
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if { $gclk eq "NULL" } {
      continue
    }
    foreach iterm [$gclk getITerms] {
      if { [string match {u_manager.u_scan.best_address*} [[$iterm getInst] getName]] } {
        lappend gates $inst
        break
      }
    }
  }
  if { [llength $gates] == 0 } {
    error "eco: no clock gate drives u_manager.u_scan.best_address"
  }
  # The join: the first cell ahead of the gates' enable that is no buffer
  set join [::eco_net_driver [[[lindex $gates 0] findITerm GATE] getNet]]
  while { $join ne "NULL" && [::eco_is_plain_buffer $join] } {
    set join [::eco_net_driver [[$join findITerm A] getNet]]
  }
  if { $join eq "NULL" || [[$join getMaster] isSequential] } {
    error "eco: the best-key clock gate's enable has no logic driver"
  }
  # The enable's buffer tree, its gate pins and its other loads
  set tree {}
  set gate_pins {}
  set diodes {}
  set others 0
  set nets {}
  foreach iterm [$join getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend nets [$iterm getNet]
    }
  }
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [::eco_is_plain_buffer $inst] } {
        lappend tree $inst
        lappend nets [[$inst findITerm X] getNet]
      } elseif { [string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] eq "GATE" } {
        lappend gate_pins $iterm
      } elseif { [string match sg13g2_antennanp $master] } {
        lappend diodes $inst
      } else {
        incr others
      }
    }
  }
  set on_tree [lmap pin $gate_pins { $pin getInst }]
  foreach gate $gates {
    if { $gate ni $on_tree } {
      error "eco: best-key clock gate [$gate getName] is not on the enable tree of [$join getName]"
    }
  }
  set xs [lsort -integer [lmap p $gate_pins { lindex [::eco_xy [$p getInst]] 0 }]]
  set ys [lsort -integer [lmap p $gate_pins { lindex [::eco_xy [$p getInst]] 1 }]]
  set middle [expr { [llength $xs] / 2 }]
  set target [list [lindex $xs $middle] [lindex $ys $middle]]
  set distance [expr { [::eco_apart [::eco_xy $join] $target] / $dbu }]
  puts [format "ECO: best-key enable from %s, %d clock gates (%d at best_address), %d tree buffers, %d other loads, %.0f um from the gates' median" \
    [$join getName] [llength $gate_pins] [llength $gates] [llength $tree] $others $distance]
  if { $distance <= 400 } {
    return {}
  }
  # The join's gates that feed only the join, close to it
  set cone [list $join]
  set grown 1
  while { $grown } {
    set grown 0
    foreach cell $cone {
      foreach iterm [$cell getITerms] {
        if { [$iterm isOutputSignal] || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
          continue
        }
        set driver [::eco_net_driver [$iterm getNet]]
        if { $driver eq "NULL" || $driver in $cone || [[$driver getMaster] isSequential]
             || [::eco_is_plain_buffer $driver] || [::eco_apart [::eco_xy $driver] [::eco_xy $join]] > 50 * $dbu } {
          continue
        }
        set inside 1
        foreach load [[$iterm getNet] getITerms] {
          if { ![$load isOutputSignal] && [$load getInst] ni $cone } {
            set inside 0
          }
        }
        if { $inside } {
          lappend cone $driver
          set grown 1
        }
      }
    }
  }
  # Strip the old tree and its diodes
  # repair_antennas names a new diode ANTENNA_ and a number from the count of
  # diodes, so with one of ANTENNA_1 to ANTENNA_927 removed it met a name in
  # use and stopped with signal 11 (setDiodeLoc). The diode of the highest
  # number therefore takes the name of each one removed.
  foreach diode $diodes {
    set name [$diode getName]
    foreach iterm [$diode getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $diode
    if { [regexp {^ANTENNA_([0-9]+)$} $name -> number] } {
      set last 0
      foreach inst [[ord::get_db_block] getInsts] {
        if { [regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> index] && $index > $last } {
          set last $index
        }
      }
      if { $last > $number } {
        [[ord::get_db_block] findInst ANTENNA_$last] rename $name
      }
    }
  }
  ::eco_remove_buffers [lmap b $tree { $b getName }]
  # Move the cone to the median of the gates
  set origin [::eco_xy $join]
  foreach cell $cone {
    set place [::eco_xy $cell]
    set box [$cell getBBox]
    $cell setLocation [expr { [lindex $target 0] + [lindex $place 0] - [lindex $origin 0] - ([$box xMax] - [$box xMin]) / 2 }] \
      [expr { [lindex $target 1] + [lindex $place 1] - [lindex $origin 1] - ([$box yMax] - [$box yMin]) / 2 }]
  }
  set changed {}
  # An input from far away gets a buffer beside its driver
  set repeaters 0
  foreach cell $cone {
    foreach iterm [$cell getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set net [$iterm getNet]
      if { [$net getSigType] ne "SIGNAL" } {
        continue
      }
      lappend changed [$net getName]
      set driver [::eco_net_driver $net]
      if { $driver eq "NULL" || $driver in $cone } {
        continue
      }
      if { [::eco_apart [::eco_xy $driver] $target] <= 300 * $dbu
           || [string match {sg13g2_buf_[18]6} [[$driver getMaster] getName]] || [[$driver getMaster] getName] eq "sg13g2_buf_8" } {
        continue
      }
      set loads [lmap load [$net getITerms] { expr { [$load getInst] in $cone ? [::eco_pin_name $load] : [continue] } }]
      set at [lmap c [::eco_xy $driver] { expr { $c / double($dbu) } }]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [string map {\\ ""} [$net getName]]] \
        -load_pins [get_pins $loads] -location $at -buffer_name eco_take_in${repeaters}_ -net_name eco_take_in${repeaters}_net_
      incr repeaters
    }
  }
  # Group the gates by 250 um tiles, a buffer beside each group
  set tiles {}
  foreach pin $gate_pins {
    set xy [::eco_xy [$pin getInst]]
    set key "[expr { [lindex $xy 0] / (250 * $dbu) }] [expr { [lindex $xy 1] / (250 * $dbu) }]"
    dict lappend tiles $key $pin
  }
  set root_net [get_nets [string map {\\ ""} [[[lindex $gate_pins 0] getNet] getName]]]
  set group 0
  set group_pins {}
  foreach key [dict keys $tiles] {
    set pins [dict get $tiles $key]
    set sx 0
    set sy 0
    foreach pin $pins {
      set xy [::eco_xy [$pin getInst]]
      set sx [expr { $sx + [lindex $xy 0] }]
      set sy [expr { $sy + [lindex $xy 1] }]
    }
    set at [list [expr { $sx / double([llength $pins]) / $dbu }] [expr { $sy / double([llength $pins]) / $dbu }]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $root_net -load_pins [get_pins [lmap p $pins { ::eco_pin_name $p }]] \
      -location $at -buffer_name eco_take_g${group}_ -net_name eco_take_g${group}_net_
    lappend group_pins [list [get_pins -of_objects [get_cells eco_take_g${group}_*] -filter "direction == input"] $at]
    incr group
  }
  # A trunk buffer beside the join, a repeater halfway to a far group
  set join_at [lmap c [::eco_xy $join] { expr { $c / double($dbu) } }]
  insert_buffer -buffer_cell sg13g2_buf_16 -net $root_net -load_pins [lmap g $group_pins { lindex $g 0 }] \
    -location $join_at -buffer_name eco_take_trunk_ -net_name eco_take_trunk_net_
  set trunk_net [get_nets -of_objects [get_pins -of_objects [get_cells eco_take_trunk_*] -filter "direction == output"]]
  set far 0
  foreach g $group_pins {
    lassign $g pin at
    set apart [expr { abs([lindex $at 0] - [lindex $join_at 0]) + abs([lindex $at 1] - [lindex $join_at 1]) }]
    if { $apart <= 1000 } {
      continue
    }
    # Repeaters about 700 um apart, from the group back to the trunk
    set count [expr { int($apart / 700) }]
    for { set k $count } { $k >= 1 } { incr k -1 } {
      set share [expr { double($k) / ($count + 1) }]
      set step_at [list [expr { [lindex $join_at 0] + $share * ([lindex $at 0] - [lindex $join_at 0]) }] \
                        [expr { [lindex $join_at 1] + $share * ([lindex $at 1] - [lindex $join_at 1]) }]]
      insert_buffer -buffer_cell sg13g2_buf_16 -net $trunk_net -load_pins $pin -location $step_at \
        -buffer_name eco_take_far${far}_ -net_name eco_take_far${far}_net_
      set pin [get_pins -of_objects [get_cells eco_take_far${far}_*] -filter "direction == input"]
      incr far
    }
  }
  foreach cell $cone {
    foreach iterm [$cell getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
        lappend changed [[$iterm getNet] getName]
      }
    }
  }
  puts [format "ECO: best-key enable: %d cells moved %.0f um to (%.1f, %.1f), %d input buffers, %d group buffers, %d far buffers, %d diodes removed" \
    [llength $cone] $distance [expr { [lindex $target 0] / double($dbu) }] [expr { [lindex $target 1] / double($dbu) }] \
    $repeaters $group $far [llength $diodes]]
  return [lsort -unique $changed]
}
set ::eco_take_nets [::eco_take_join]
# The moved cells' nets keep their names and their routed extraction, which
# is close where a net stays short (each moved cell's neighbours moved with
# it or got a buffer beside their driver); the new nets are estimated from
# placement as repair estimates its own.
if { [llength $::eco_take_nets] > 0 } {
  puts "ECO: slack with the best-key enable moved"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

# Split buffer nets over the fanout limit
# Sign-off holds every net to a fanout of eight, antenna diodes aside, and
# this ECO runs no design repair. The best-key enable's tile buffers drove
# 14 and 11 clock gate enables on the third round's layout of
# runs/signoff_14.rst. A plain buffer outside the clock tree that drives
# more than eight pins keeps none of them: its loads go, in order of their
# place from west to east, into groups of at most seven, each behind a new
# sg13g2_buf_8 at the group's centre.
proc ::eco_split_fanout { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] } {
      continue
    }
    set driver ""
    set loads {}
    set clocked 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        continue
      }
      if { [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp" } {
        continue
      }
      if { [[$iterm getMTerm] getName] in {CLK A_CLK} } {
        set clocked 1
      }
      lappend loads $iterm
    }
    if { $driver eq "" || [llength $loads] <= 8 || $clocked || [llength [$net getBTerms]] > 0
         || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || [string match clock_* [$driver getName]] } {
      continue
    }
    set placed [lsort -integer -index 1 [lmap load $loads { list $load [lindex [::eco_xy [$load getInst]] 0] }]]
    set groups [expr { ([llength $placed] + 6) / 7 }]
    set size [expr { ([llength $placed] + $groups - 1) / $groups }]
    puts "ECO: [$driver getName] drives [llength $loads] pins, split into $groups groups"
    for { set g 0 } { $g < $groups } { incr g } {
      set members [lrange $placed [expr { $g * $size }] [expr { ($g + 1) * $size - 1 }]]
      if { [llength $members] == 0 } {
        continue
      }
      set sx 0
      set sy 0
      foreach m $members {
        lassign [::eco_xy [[lindex $m 0] getInst]] x y
        set sx [expr { $sx + $x }]
        set sy [expr { $sy + $y }]
      }
      set at [list [expr { $sx / double([llength $members]) / $dbu }] [expr { $sy / double([llength $members]) / $dbu }]]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [string map {\\ ""} [$net getName]]] \
        -load_pins [get_pins [lmap m $members { ::eco_pin_name [lindex $m 0] }]] -location $at \
        -buffer_name eco_fanout${split}_ -net_name eco_fanout${split}_net_
      incr split
    }
  }
  return $split
}
puts "ECO: [::eco_split_fanout] buffers for nets over the fanout limit"

# Buffer the SRAM inputs whose routed wires break the slew limit
# The SRAMs' input pins carry their slew limit (0.5952 ns at the slow
# corner) on the bus, and repair from a placement estimate never saw the
# routed detours that break it (runs/eco_2.rst): the data words run to the
# pins of two macro rows that face one channel, and the wires reach that
# channel round the macro column. Each pin within 20% of the limit gets a
# buffer in its channel, beside its pin, which drives that pin and every
# other SRAM pin of the same net in the same channel (the two rows' pins of
# one channel lie 100.3 um apart); the long wire then ends at one buffer
# input. The clock pin of an SRAM gets a clock buffer of its own, which
# clocks that SRAM a buffer's delay later; its read registers hang at least
# one leaf buffer lower.
set ::eco_slew_margin 0.8
proc ::eco_pin_xy { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set dbu [$block getDbUnitsPerMicron]
set ::eco_channel_offset 8.0
set eco_slow_pins {}
foreach macro [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    # Take every clock pin that has no clock buffer of its own yet
    set own_buffer 0
    if { [string match */A_CLK [get_full_name $pin]] } {
      foreach other [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if { [$other isOutputSignal] && [string match eco_sram_buf_* [[$other getInst] getName]] } {
          set own_buffer 1
        }
      }
      if { !$own_buffer } {
        lappend eco_slow_pins [list $pin [expr { $slew eq "" ? 0.0 : $slew }]]
        continue
      }
    }
    if { $slew ne "" && $slew >= 0.5952 * $::eco_slew_margin } {
      lappend eco_slow_pins [list $pin $slew]
    }
  }
}
set eco_sram_buffers 0
set eco_buffered {}
foreach item $eco_slow_pins {
  lassign $item pin slew
  set pin_name [get_full_name $pin]
  if { [dict exists $eco_buffered $pin_name] } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "NULL" || $iterm eq "" } {
    error "eco: no database pin for $pin_name"
  }
  set net [$iterm getNet]
  lassign [::eco_pin_xy $iterm] x y
  set is_clock [string match */A_CLK $pin_name]
  set loads {}
  set xs 0.0
  set ys 0.0
  set nudge 0.0
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if { [[$inst getMaster] getType] ne "BLOCK" || [$other getIoType] ne "INPUT" } {
      continue
    }
    if { $is_clock && $other ne $iterm } {
      continue
    }
    lassign [::eco_pin_xy $other] ox oy
    if { abs($oy - $y) > 110 * $dbu } {
      continue
    }
    set oname [string map {\\ ""} "[$inst getName]/[[$other getMTerm] getName]"]
    if { [lsearch -exact $loads $oname] >= 0 } {
      continue
    }
    lappend loads $oname
    dict set eco_buffered $oname 1
    set xs [expr { $xs + $ox }]
    set ys [expr { $ys + $oy }]
    # R0 macros have their pins on the lower edge, MX ones on the upper
    set nudge [expr { $nudge + ([$inst getOrient] eq "MX" ? 1.0 : -1.0) }]
  }
  if { [llength $loads] == 0 } {
    error "eco: $pin_name is not among its own net's SRAM pins"
  }
  set bx [expr { $xs / [llength $loads] / double($dbu) }]
  set by [expr { $ys / [llength $loads] / double($dbu) }]
  if { $nudge > 0 } {
    set by [expr { $by + $::eco_channel_offset }]
  } elseif { $nudge < 0 } {
    set by [expr { $by - $::eco_channel_offset }]
  }
  set cell [expr { $is_clock ? "sg13g2_buf_16" : "sg13g2_buf_4" }]
  set load_pins [get_pins $loads]
  if { [llength $load_pins] != [llength $loads] } {
    error "eco: [llength $loads] SRAM pins for $pin_name, [llength $load_pins] found"
  }
  incr eco_sram_buffers
  puts [format "ECO: %s slew %.3f ns, %s at (%.1f, %.1f) for %s" $pin_name $slew $cell $bx $by $loads]
  # The tree's lower nets are kept from repair, so release the net for the insertion
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  insert_buffer -buffer_cell $cell -load_pins $load_pins -location [list $bx $by] \
    -buffer_name eco_sram_buf_$eco_sram_buffers -net_name eco_sram_net_$eco_sram_buffers
  $net setDoNotTouch $held

  # Clock the SRAM from higher up the tree
  # The SRAM sits at the tree's lowest level beside gate leaves, and its
  # routed clock wire into the macro row made it 1.16 ns later than its read
  # registers at global routing, which cost the read path 0.465 ns
  # (runs/grt_6.rst). Its clock buffer therefore hangs on the net above the
  # lowest level's buffer, or higher while that net has eight loads, so
  # that the SRAM is clocked ahead of its read registers behind their gate
  # leaf.
  if { $is_clock } {
    set clock_buffer ""
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isOutputSignal] } {
        set clock_buffer [$other getInst]
      }
    }
    if { $clock_buffer eq "" || ![string match eco_sram_buf_* [$clock_buffer getName]] } {
      error "eco: no clock buffer of its own on $pin_name"
    }
    set clock_input [$clock_buffer findITerm A]
    set upper [$clock_input getNet]
    for { set step 0 } { $step < 4 } { incr step } {
      set driver ""
      foreach other [$upper getITerms] {
        if { [$other isOutputSignal] } {
          set driver [$other getInst]
        }
      }
      if { $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
        break
      }
      set upper [[$driver findITerm A] getNet]
      if { [llength [$upper getITerms]] <= 8 } {
        break
      }
    }
    set lower [$clock_input getNet]
    set held_lower [$lower isDoNotTouch]
    set held_upper [$upper isDoNotTouch]
    $lower setDoNotTouch 0
    $upper setDoNotTouch 0
    $clock_input disconnect
    $clock_input connect $upper
    $lower setDoNotTouch $held_lower
    $upper setDoNotTouch $held_upper
    puts "ECO: $pin_name clocked from [$upper getName]"
    # Where the tree gave the SRAM a leaf buffer of its own, that buffer now
    # drives a net without loads, which the global router leaves without a
    # guide, and the detailed route stops on its output (DRT-0222 in the
    # first round of runs/signoff_11.rst). The buffer and its net go.
    set lower_driver ""
    set lower_loads [llength [$lower getBTerms]]
    foreach other [$lower getITerms] {
      if { [$other isOutputSignal] } {
        set lower_driver [$other getInst]
      } else {
        incr lower_loads
      }
    }
    if { $lower_loads == 0 } {
      if { $lower_driver eq "" || ![string match sg13g2_buf_* [[$lower_driver getMaster] getName]] } {
        error "eco: [$lower getName] has no loads and no tree buffer to remove"
      }
      set lower_name [$lower_driver getName]
      set feed [[$lower_driver findITerm A] getNet]
      set held_feed [$feed isDoNotTouch]
      $feed setDoNotTouch 0
      $lower_driver setDoNotTouch 0
      $lower setDoNotTouch 0
      odb::dbInst_destroy $lower_driver
      odb::dbNet_destroy $lower
      $feed setDoNotTouch $held_feed
      puts "ECO: $lower_name drove only $pin_name and is removed"
    }
  }
}
puts "ECO: $eco_sram_buffers SRAM input buffers"

# Useful skew at the endpoints that repair left
# Where a register or a clock gate still misses setup, and every path that
# its clock launches has slack to spare, a delay cell beside its clock pin
# clocks it later. The worst misses after repair are gating checks of
# split clock gates, which the tree clocks about 1 ns ahead of the
# registers that drive their enables, and manager registers at the end of
# long routed nets (runs/signoff_3.rst). The delay is chosen from the three
# delay cells, the shortest that meets the endpoint; a cell is kept only
# if the launched paths keep 0.05 ns of setup slack and the data inputs of
# the delayed registers lose no more hold slack than the hold repair below
# can give back (down to -0.15 ns at either corner). Every register and
# SRAM under a delayed clock gate counts as launched and as a data input.
# The delay must also keep the clock trees inside the specification's
# limits, as scripts/clock_tree_figures.py measures them. A port register,
# a register under a gate that clocks one, and an SRAM are never delayed.
# Each cell is judged by the timer after its insertion and taken out again
# if any register behind it arrives later than the cap or further from its
# tree's earliest register than the skew limit. An endpoint that needs more
# is left to the other repairs of the round and listed at the end with its
# logic depth.
proc ::eco_slack { pin kind } {
  set value [get_property $pin $kind]
  if { $value eq "" || ![string is double -strict $value] } {
    return 1e9
  }
  return $value
}
proc ::eco_clock_sinks { inst } {
  # Registers clocked through a clock gate's output, through clock buffers
  set sinks {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  set seen {}
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set sink [$iterm getInst]
      set master [[$sink getMaster] getName]
      if { [[$sink getMaster] getType] eq "BLOCK" } {
        lappend sinks $sink
      } elseif { [[$sink getMaster] isSequential] } {
        lappend sinks $sink
        if { [string match *lgcp* $master] } {
          foreach out [$sink getITerms] {
            if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
              lappend nets [$out getNet]
            }
          }
        }
      } elseif { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                 || [string match sg13g2_dlygate* $master] } {
        foreach out [$sink getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $sinks
}
proc ::eco_sta_pins { inst direction } {
  set name [string map {\\ ""} [$inst getName]]
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == $direction"] {
    set port [get_property $pin lib_pin_name]
    if { $direction eq "input" && $port in {CLK RESET_B SET_B A_CLK B_CLK} } {
      continue
    }
    lappend pins $pin
  }
  return $pins
}
proc ::eco_worst { pins kind } {
  set worst 1e9
  foreach pin $pins {
    set worst [expr { min($worst, [::eco_slack $pin $kind]) }]
  }
  return $worst
}
# Release the tree's kept nets for an edit, and keep them again after it
# The trunk and the tree's levels are kept from repair, and a clock gate
# leaf hangs on the lowest level's net, so an edit there needs the net
# released. Nets are passed by name, since an edit can remove one.
proc ::eco_release_nets { names } {
  set block [ord::get_db_block]
  set released {}
  foreach name $names {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net isDoNotTouch] } {
      $net setDoNotTouch 0
      lappend released $name
    }
  }
  return $released
}
proc ::eco_keep_nets { names } {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if { $net ne "NULL" } {
      $net setDoNotTouch 1
    }
  }
}
proc ::eco_skew_insert { cell clock_pin location cell_name attempt } {
  set released [::eco_release_nets [list [[[sta::sta_to_db_pin $clock_pin] getNet] getName]]]
  insert_buffer -buffer_cell $cell -load_pins $clock_pin -location $location \
    -buffer_name $cell_name -net_name eco_skew_net_${attempt}_
  ::eco_keep_nets $released
  set kept [get_cells ${cell_name}*]
  if { [llength $kept] != 1 } {
    error "eco: [llength $kept] cells named ${cell_name}*"
  }
}
proc ::eco_skew_remove { cell_name } {
  set kept [get_full_name [get_cells ${cell_name}*]]
  set names {}
  foreach iterm [[sta::sta_to_db_inst [get_cells ${cell_name}*]] getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      lappend names [[$iterm getNet] getName]
    }
  }
  set released [::eco_release_nets $names]
  remove_buffers $kept
  ::eco_keep_nets $released
  if { [llength [get_cells -quiet $kept]] > 0 } {
    error "eco: $kept could not be removed"
  }
}
# Names of earlier rounds' cells stay in the database, so the counters
# that name new ones start above them
proc ::eco_last_index { prefix } {
  set last 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp "^${prefix}(\\d+)_" [$inst getName] -> index] && $index > $last } {
      set last $index
    }
  }
  return $last
}
set ::eco_skew_attempts [::eco_last_index eco_skew_]

# Clock tree limits for useful skew
# The specification allows 2.7 ns of insertion and 0.6 ns of skew, read at
# the slow corner from sign-off's own extraction. On the signed-off layout
# the report stage's extraction, scaled as above, gives the same tree
# figures as sign-off's to the picosecond (fabric 3.127 ns and 0.745 ns).
# The error lies in the nets that a delay cell changes: the leaf net that
# feeds it and its own output are estimated from placement until the ECO
# routes them, and at the 37 clock pins behind that layout's delay cells
# the estimate put the clock 0.048 ns early on average and 0.143 ns early
# at a clock gate on a long leaf net (runs/eco_8.rst). Both limits
# therefore keep 0.15 ns in hand.
set ::eco_insertion_limit [expr { 2.7 - 0.15 }]
set ::eco_skew_limit [expr { 0.6 - 0.15 }]

# The flow's constraints are func3g's, whose trees are fab_a, link_a and
# pclk. Both modes share every buffer after the clock switches, and func1g5
# reads about 0.03 ns earlier (runs/signoff_8.rst), so func3g binds.
set ::eco_tree_clocks {fab_a link_a pclk}

# Rising clock arrival at a pin, midway between early and late
# Only the slow corner's paths count, which the timer's tags name.
if { "slow" ni $::env(CORNERS) } {
  error "eco: no slow corner in CORNERS ($::env(CORNERS))"
}
proc ::eco_arrival { pin clock } {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner name]
           && $name eq $clock && $corner eq "slow" } {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if { $times eq "" } {
    return ""
  }
  return [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2e-9 }]
}

# Registers whose arrivals the trees are judged on
proc ::eco_measured { cell } {
  set master [get_property $cell ref_name]
  return [expr { ![string match sg13g2_*lgcp* $master] && ![string match u_*_switch.* [get_full_name $cell]]
                 && $master ne "RM_IHPSG13_1P_256x64_c2_bm_bist" }]
}

# Measure every tree's earliest, latest and mean register
proc ::eco_measure_trees { } {
  sta::worst_slack_cmd max
  foreach clock $::eco_tree_clocks {
    set times($clock) {}
  }
  foreach pin [all_registers -clock_pins] {
    if { ![::eco_measured [get_cells -of_objects $pin]] } {
      continue
    }
    foreach clock $::eco_tree_clocks {
      set time [::eco_arrival $pin $clock]
      if { $time ne "" } {
        lappend times($clock) $time
      }
    }
  }
  set trees {}
  foreach clock $::eco_tree_clocks {
    set values $times($clock)
    if { $values eq "" } {
      error "eco: no register measured on $clock"
    }
    dict set trees $clock [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr { [tcl::mathop::+ {*}$values] / [llength $values] }] [llength $values]]
  }
  return $trees
}
proc ::eco_report_trees { trees label } {
  dict for {clock figures} $trees {
    lassign $figures low high mean count
    puts [format "ECO: tree %s %s, %d registers, %.3f to %.3f ns, mean %.3f, skew %.3f" \
      $clock $label $count $low $high $mean [expr { $high - $low }]]
  }
}

# Registers on paths to and from the ports
# Traced as scripts/clock_tree_figures.py traces them, through wires and
# gates only, so that a reset synchronizer seen through a register's
# asynchronous reset arc does not count.
proc ::eco_trace_registers { start direction registers } {
  set found {}
  set seen {}
  set queue [list $start]
  while { $queue ne "" } {
    set queue [lassign $queue pin]
    foreach vertex [$pin vertices] {
      if { $direction eq "in" } {
        set edges [$vertex in_edge_iterator]
      } else {
        set edges [$vertex out_edge_iterator]
      }
      while { [$edges has_next] } {
        set edge [$edges next]
        set role [$edge role]
        if { $direction eq "in" } {
          set next [$edge from_pin]
        } else {
          set next [$edge to_pin]
        }
        set cell [get_full_name [get_cells -of_objects $next]]
        if { $direction eq "in" && $role eq "Reg Clk to Q" } {
          dict set found $cell 1
          continue
        }
        if { $role ni {wire combinational} } {
          continue
        }
        if { $direction eq "out" && $role eq "wire" && [dict exists $registers $cell] } {
          dict set found $cell 1
          continue
        }
        set name [get_full_name $next]
        if { ![dict exists $seen $name] } {
          dict set seen $name 1
          lappend queue $next
        }
      }
      $edges finish
    }
  }
  return [dict keys $found]
}
proc ::eco_port_registers { } {
  set registers {}
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set found {}
  foreach port [get_ports -filter "direction == input" {phy* apb_* scan_in*}] {
    foreach name [::eco_trace_registers [sta::find_pin [get_full_name $port]] out $registers] {
      dict set found $name 1
    }
  }
  foreach port [get_ports -filter "direction == output" {phy* apb_* scan_out*}] {
    foreach name [::eco_trace_registers [sta::find_pin [get_full_name $port]] in $registers] {
      dict set found $name 1
    }
  }
  if { [dict size $found] == 0 } {
    error "eco: no register found on a port path"
  }
  return $found
}

# Reason why the clock behind a set of sinks must not move, or nothing
proc ::eco_skew_barred { sinks } {
  foreach sink $sinks {
    set name [string map {\\ ""} [$sink getName]]
    if { [[$sink getMaster] getType] eq "BLOCK" } {
      return "SRAM $name"
    }
    if { [dict exists $::eco_port_cells $name] } {
      return "port register $name"
    }
  }
  return ""
}

# First tree limit that the registers behind a new delay cell break, or nothing
proc ::eco_tree_excess { sinks trees } {
  sta::worst_slack_cmd max
  foreach sink $sinks {
    set name [string map {\\ ""} [$sink getName]]
    set cell [get_cells $name]
    if { ![::eco_measured $cell] } {
      continue
    }
    set pin [get_pins $name/CLK]
    dict for {clock figures} $trees {
      set time [::eco_arrival $pin $clock]
      if { $time eq "" } {
        continue
      }
      set low [lindex $figures 0]
      if { $time > $::eco_insertion_limit } {
        return [format "%s at %.3f ns on %s, cap %.3f" $name $time $clock $::eco_insertion_limit]
      }
      if { $time - $low > $::eco_skew_limit } {
        return [format "%s at %.3f ns on %s, %.3f after the earliest, limit %.3f" \
          $name $time $clock [expr { $time - $low }] $::eco_skew_limit]
      }
    }
  }
  return ""
}
proc ::eco_useful_skew { margin } {
  set block [ord::get_db_block]
  set targets {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || $iterm eq "" } {
      continue
    }
    set inst [$iterm getInst]
    if { ![[$inst getMaster] isSequential] || [[$inst getMaster] getType] eq "BLOCK" } {
      continue
    }
    if { ![dict exists $targets [$inst getName]] } {
      dict set targets [$inst getName] [list $inst $pin]
    }
  }
  puts "ECO: useful skew, [dict size $targets] registers and clock gates below $margin ns"

  # Find the port registers once, and measure the trees on every pass
  if { ![info exists ::eco_port_cells] } {
    set ::eco_port_cells [::eco_port_registers]
    puts "ECO: [dict size $::eco_port_cells] port registers, never delayed"
  }
  set trees [::eco_measure_trees]
  ::eco_report_trees $trees "before useful skew"
  puts [format "ECO: useful skew keeps registers at most %.3f ns and %.3f ns after their tree's earliest" \
    $::eco_insertion_limit $::eco_skew_limit]

  set delayed 0
  set barred 0
  set limited 0
  dict for {name item} $targets {
    set attempt [incr ::eco_skew_attempts]
    lassign $item inst endpoint
    set start [::eco_slack $endpoint slack_max]
    set sinks [list $inst]
    if { [string match *lgcp* [[$inst getMaster] getName]] } {
      set sinks [::eco_clock_sinks $inst]
    }
    set reason [::eco_skew_barred $sinks]
    if { $reason ne "" } {
      puts [format "ECO: %s left, setup %.3f ns, clocks %s" $name $start $reason]
      incr barred
      continue
    }
    set launched {}
    set inputs {}
    foreach sink $sinks {
      lappend launched {*}[::eco_sta_pins $sink output]
      if { ![string match *lgcp* [[$sink getMaster] getName]] } {
        lappend inputs {*}[::eco_sta_pins $sink input]
      }
    }
    set launch_before [::eco_worst $launched slack_max]
    set hold_before [::eco_worst $inputs slack_min]
    set clock_pin [get_pins [string map {\\ ""} $name]/CLK]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set cell_name eco_skew_${attempt}_
    set best ""
    set excess ""
    set location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]

    # Try the delay cells from the shortest, and stop at the first that breaks a limit
    foreach cell {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
      ::eco_skew_insert $cell $clock_pin $location $cell_name $attempt
      set now [::eco_slack $endpoint slack_max]
      set launch [::eco_worst $launched slack_max]
      set hold [::eco_worst $inputs slack_min]
      set excess [::eco_tree_excess $sinks $trees]
      ::eco_skew_remove $cell_name
      if { $excess ne "" || !($launch >= 0.05 && ($hold >= -0.15 || $hold >= $hold_before)) } {
        break
      }
      set best $cell
      if { $now >= 0 } {
        break
      }
    }

    # Insert the chosen cell and judge it once more
    if { $best ne "" } {
      ::eco_skew_insert $best $clock_pin $location $cell_name $attempt
      set now [::eco_slack $endpoint slack_max]
      set launch [::eco_worst $launched slack_max]
      set hold [::eco_worst $inputs slack_min]
      set excess [::eco_tree_excess $sinks $trees]
      if { $excess ne "" } {
        ::eco_skew_remove $cell_name
        puts [format "ECO: %s left, setup %.3f ns, %s takes %s" $name $start $best $excess]
        incr limited
        continue
      }
      puts [format "ECO: %s %s, setup %.3f to %.3f ns, launched %.3f to %.3f, hold %.3f to %.3f (%d sinks)" \
        $name $best $start $now $launch_before $launch $hold_before $hold [llength $sinks]]
      incr delayed
    } elseif { $excess ne "" } {
      puts [format "ECO: %s left, setup %.3f ns, sg13g2_dlygate4sd1_1 takes %s" $name $start $excess]
      incr limited
    } else {
      puts [format "ECO: %s left, setup %.3f ns, launched %.3f, hold %.3f" $name $start $launch_before $hold_before]
    }
  }
  puts "ECO: $delayed clocks delayed, $barred left on port registers or SRAMs, $limited left at the tree limits"
  ::eco_report_trees [::eco_measure_trees] "after useful skew"
}

# Setup endpoints still failing, with the depth of each path
# Buffers, inverters and delay cells are counted as cells but not as
# logic levels; the launching register is counted as neither.
proc ::eco_report_failing { label } {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
  puts "ECO: [llength $paths] setup endpoints failing $label"
  foreach path $paths {
    set points [get_property $path points]
    set launch [expr { ![get_property [get_property [lindex $points 0] pin] is_port] }]
    set cells 0
    set levels 0
    foreach point [lrange $points 1 end] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] || [get_property $pin direction] ne "output" } {
        continue
      }
      if { $launch } {
        set launch 0
        continue
      }
      incr cells
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if { ![regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
        incr levels
      }
    }
    puts [format "ECO: failing %s to %s, slack %.3f ns, %d logic levels, %d cells" \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [get_property $path slack] $levels $cells]
  }
}

# Useful skew first in a second round
# A second round starts from a layout that the first round mended, whose
# extraction is then the most accurate view there is. Its setup repair,
# working on estimated nets, took three endpoints of -0.019 ns to +0.028 ns
# by pin swaps, and routed they read -0.090 ns (runs/eco_6.rst). With
# ECO_SKEW_FIRST set, useful skew runs on the extracted timing before any
# repair.
if { [info exists ::env(ECO_SKEW_FIRST)] && $::env(ECO_SKEW_FIRST) } {
  ::eco_useful_skew $::env(ECO_SETUP_MARGIN)
  ::eco_useful_skew $::env(ECO_SETUP_MARGIN)
  sta::delays_invalid
  puts "ECO: slack after useful skew on the extracted timing"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

# Repair setup, then hold
# Design repair is not run: its fanout and capacitance repair by the flow's
# tighter limits added 218 buffers and took setup from -0.578 to -1.322 ns
# on the last attempt, where sign-off's own limits were met (runs/eco_2.rst).
# Gate cloning is left out, since it changes nets that are only estimated
# here.
set ::env(TNS_END_PERCENT) 100
if { ![info exists ::env(ECO_SETUP_MARGIN)] } {
  error "eco: ECO_SETUP_MARGIN is not set"
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -skip_gate_cloning -verbose
puts "ECO: slack after setup repair, changed nets estimated from placement"
report_worst_slack -max -digits 3
report_tns -digits 3

# Take out chains that the repair built, then repair by sizing only
proc ::eco_new_buffer { inst } {
  return [expr { ![dict exists $::eco_before [$inst getName]] }]
}
set ::eco_before $before
set new_chains [::eco_buffer_chains ::eco_new_buffer]
puts "ECO: [llength $new_chains] new buffers in chains"
if { [llength $new_chains] > 0 } {
  ::eco_remove_buffers $new_chains
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_gate_cloning -skip_buffering -verbose
}
# Buffer slow drivers on the failing paths
# Where a failing path passes an output whose slew is over 0.8 ns at the
# slow corner, a gate of the smallest size (several, such as nand4_1 and
# o21ai_1, come in no other) drives a long routed wire, and a placement
# estimate of that wire led repair to leave it: on the layout of
# runs/eco_3.rst a nand4_1 took 1.30 ns into 86.6 fF on the worst path. A
# buffer beside the gate then drives the wire. It is kept only if the
# path's endpoint gains; buffers and delay cells are left alone.
proc ::eco_buffer_slow_drivers { margin } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set endpoint [get_property $path endpoint]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] ne "output" || [get_property $pin is_port] } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew eq "" || $slew < 0.8 } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      if { [get_property $lib_cell is_buffer] } {
        continue
      }
      set net [get_nets -of_objects $pin]
      set name [get_full_name $net]
      if { ![dict exists $nets $name] } {
        dict set nets $name [list $net $pin $endpoint $slew]
      }
    }
  }
  puts "ECO: [dict size $nets] slow drivers on paths below $margin ns"
  set count [::eco_last_index eco_drive_]
  dict for {name item} $nets {
    lassign $item net pin endpoint slew
    set before [::eco_slack $endpoint slack_max]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    incr count
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name eco_drive_${count}_ -net_name eco_drive_net_${count}_
    set after [::eco_slack $endpoint slack_max]
    set driver [get_full_name $pin]
    if { $after > $before } {
      puts [format "ECO: %s slew %.3f ns, buffered, endpoint %.3f to %.3f ns" $driver $slew $before $after]
    } else {
      set buffer [get_full_name [get_cells eco_drive_${count}_*]]
      remove_buffers $buffer
      if { [llength [get_cells -quiet $buffer]] > 0 } {
        error "eco: $buffer could not be removed"
      }
      puts [format "ECO: %s slew %.3f ns, left, endpoint %.3f ns with a buffer" $driver $slew $after]
    }
  }
}
::eco_buffer_slow_drivers $::env(ECO_SETUP_MARGIN)
sta::delays_invalid
puts "ECO: slack after buffering slow drivers"
report_worst_slack -max -digits 3
report_tns -digits 3

# Upsize buffers that break the slew or load limit
# The steps above mend slew only at SRAM pins and on failing paths. On the
# fifth route an sg13g2_buf_1 that the placement repair left in the macro
# block's pin channel drove 549 fF (limit 300 fF) to a tag register below
# the macro rows, and an sg13g2_buf_2 664 fF (limit 600 fF) towards an SRAM
# data input; the paths had slack, so neither round touched them, and
# sign-off failed its slew and load check (runs/signoff_7.rst). The
# driver of every net with a pin over either limit, if it is a buffer of
# the plain family below sg13g2_buf_8, becomes an sg13g2_buf_8. Other
# drivers are listed and left.
proc ::eco_upsize_overloaded { } {
  sta::with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set drivers [dict create]
  set macro_outputs [dict create]
  foreach line [split $text "\n"] {
    if { ![string match "*(VIOLATED)*" $line] } {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if { $pin eq "" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set db_driver [sta::sta_to_db_pin $driver]
      if { $db_driver ne "NULL" && $db_driver ne ""
           && [[[$db_driver getInst] getMaster] getType] eq "BLOCK" } {
        dict set macro_outputs [get_full_name $driver] $driver
      } else {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  set upsized 0
  set buffered 0
  # An SRAM output over its load limit gets a buffer of its own beside the
  # pin, in the pin channel, and no other output of the SRAM is touched.
  # Buffering every output at the macro's origin, as for a register below,
  # put 64 buffers at way 5's corner and 620 fF on its data outputs in the
  # first run of runs/signoff_12.rst.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach { name driver } $macro_outputs {
    set iterm [sta::sta_to_db_pin $driver]
    set out_net [get_nets -quiet -of_objects $driver]
    if { $out_net eq "" } {
      continue
    }
    lassign [::eco_pin_xy $iterm] x y
    # R0 macros have their pins on the lower edge, MX ones on the upper
    set offset [expr { ([[$iterm getInst] getOrient] eq "MX" ? 1.0 : -1.0) * $::eco_channel_offset }]
    set count [expr { [::eco_last_index eco_load_] + 1 }]
    insert_buffer -buffer_cell sg13g2_buf_8 -net $out_net \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) + $offset }]] \
      -buffer_name eco_load_${count}_ -net_name eco_load_net_${count}_
    incr buffered
    puts "ECO: SRAM output $name over the slew or load limit, buffered with sg13g2_buf_8 beside the pin"
  }
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [get_full_name [get_lib_cells -of_objects $cell]]
    set master [lindex [split $master /] end]
    if { [regexp {^sg13g2_buf_(1|2|4)$} $master] } {
      # A buffer of the clock tree's lowest level is kept from repair
      set inst [sta::sta_to_db_inst $cell]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell $cell sg13g2_buf_8
      $inst setDoNotTouch $held
      incr upsized
      puts "ECO: $name $master over the slew or load limit, now sg13g2_buf_8"
    } else {
      # A register or gate that drives the long wire itself gets a buffer
      # beside it, which takes every load and the wire off it. The second
      # closing run left four such drivers over the limits in both rounds
      # (runs/signoff_10.rst), on nets detoured through the SRAM pin channel.
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        set out_net [get_nets -quiet -of_objects $out]
        if { $out_net eq "" } {
          continue
        }
        # A clock net stays as the tree built it
        set db_net [sta::sta_to_db_net $out_net]
        if { [$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch] } {
          puts "ECO: $name drives clock net [get_full_name $out_net], left"
          continue
        }
        set count [expr { [::eco_last_index eco_load_] + 1 }]
        insert_buffer -buffer_cell sg13g2_buf_16 -net $out_net \
          -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
          -buffer_name eco_load_${count}_ -net_name eco_load_net_${count}_
        incr buffered
      }
      puts "ECO: $name $master over the slew or load limit, buffered with sg13g2_buf_16"
    }
  }
  puts "ECO: $upsized drivers upsized, $buffered outputs buffered"
}
::eco_upsize_overloaded
sta::delays_invalid
report_check_types -max_slew -max_capacitance -violators

# A second pass takes the registers whose own launched paths were
# repaired by delaying the registers that they drive.
::eco_useful_skew $::env(ECO_SETUP_MARGIN)
::eco_useful_skew $::env(ECO_SETUP_MARGIN)
# The edits leave the incremental worst slack stale (it read -22.6 ns where
# no path group held one worse than -0.5 ns), so every delay is computed
# again
sta::delays_invalid
puts "ECO: slack after useful skew"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
sta::delays_invalid
puts "ECO: slack after repair, changed nets estimated from placement"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -slack_max -1.0 -digits 3
report_check_types -max_slew -max_capacitance -violators
::eco_report_failing "after repair, changed nets estimated from placement"

# Legalize only new, resized and moved cells
# Every other placed cell is locked during legalization, so that the
# detailed placer does not shift neighbours whose wires would then have
# to be routed again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name] } {
    continue
  }
  if { [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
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

# Route the clock tree's wide nets again, from a global route of their own
# A detailed route that starts from a routed database finds the wires of
# the clock_wide nets in violation of themselves (671 spacing markers on
# the routing stage's own result and 614 on the first round's, every one on
# a trunk or upper tree net, with no edit made), and mending them leaves
# pins of those nets unvisited: the second round of runs/signoff_9.rst
# stopped with DRT-0206 on 35 trunk and upper tree nets, and the same break
# follows on the first round's result with no edit and with the rule taken
# off the nets (runs/eco_9.rst). Those nets are therefore routed afresh in
# this session: globally without their rule, since with it the global
# router gives the rule up net by net (GRT-0273) after rounds of 60
# iterations each, and in detail with it, within those guides.
set ::eco_wide_rules {}
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" && ![$net isSpecial] } {
    dict set ::eco_wide_rules [$net getName] [[$net getNonDefaultRule] getName]
    $net setNonDefaultRule NULL
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    dict set touched [$net getName] $net
  }
}
puts "ECO: [dict size $::eco_wide_rules] nets of a non-default rule routed again"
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

# Estimate the result from the global route before the detailed route
# The changed nets take their parasitics from the global route, every other
# net keeps the routed extraction, read from a copy without the changed
# nets. This is a forecast printed for the log; sign-off judges the result.
proc ::eco_kept_spef { source target touched } {
  set drop {}
  foreach name $touched {
    dict set drop [string map {\\ ""} $name] 1
  }
  set in [open $source r]
  set out [open $target w]
  set indices {}
  set skipping 0
  set dropped 0
  while { [gets $in line] >= 0 } {
    if { [string index $line 0] eq "*" } {
      if { [regexp {^\*([0-9]+) (\S+)$} $line -> index name] } {
        if { [dict exists $drop [string map {\\ ""} $name]] } {
          dict set indices "*$index" 1
        }
      } elseif { [regexp {^\*D_NET (\S+) } $line -> key] } {
        set skipping [dict exists $indices $key]
        if { $skipping } {
          incr dropped
        }
      }
    }
    if { !$skipping } {
      puts $out $line
    }
    if { $skipping && [string match {\*END*} $line] } {
      set skipping 0
    }
  }
  close $in
  close $out
  return $dropped
}

set kept_slow [file join $::env(RESULTS_DIR) eco_kept_slow.spef]
set kept_fast [file join $::env(RESULTS_DIR) eco_kept_fast.spef]
set dropped [::eco_kept_spef $::eco_spef_slow $kept_slow [dict keys $touched]]
::eco_kept_spef $::eco_spef_fast $kept_fast [dict keys $touched]
puts "ECO: $dropped of [dict size $touched] changed nets left out of the kept extraction"
if { [catch { estimate_parasitics -global_routing } message] } {
  puts "ECO: no forecast from the global route: $message"
} else {
  read_spef -corner slow $kept_slow
  read_spef -corner fast $kept_fast
  puts "ECO: forecast, changed nets from the global route"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3
  report_check_types -max_slew -max_capacitance -violators
  ::eco_report_failing "in the forecast"
}

# The wide nets take their rule again for the detailed route
foreach {name rule} $::eco_wide_rules {
  [$block findNet $name] setNonDefaultRule [$block findNonDefaultRule $rule]
}
set ::all_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$::all_args

# Mend antennas on the new wires and connect the supplies as the flow does
source [file join [file dirname $::env(FASTROUTE_TCL)] detail_route_antennas.tcl]

# Add diodes where the kit's per-layer antenna rule is stricter than the checker
source [file join [file dirname $::env(FASTROUTE_TCL)] .. antenna_strict.tcl]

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
