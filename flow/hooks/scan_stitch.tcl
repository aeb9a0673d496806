# Scan chains

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Sort the scan flops into functional clock domains
# A register ahead of the test clock muxes, such as a clock switch's own, gets
# no tck and can't shift, so it is left out of the chains.
set domains [dict create]
set excluded {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  set names {}
  set shifts 0
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if { $name eq "tck" } {
      set shifts 1
    } else {
      lappend names [regsub {^(fab|link)_.*$} $name {\1}]
    }
  }
  if { !$shifts } {
    lappend excluded $inst
    continue
  }
  set domain [join [lsort -unique $names] +]
  if { $domain eq "" } {
    set domain unclocked
  }
  lassign [$inst getLocation] x y
  dict lappend domains $domain [list $inst $x $y]
}
set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
  puts "Scan domain $domain: [llength $flops] flops"
}
if { [dict exists $domains unclocked] || [llength [lsearch -all -glob [dict keys $domains] *+*]] } {
  error "scan flops without exactly one functional clock domain"
}

# Share the chains between domains by flop count
set shares [dict create]
dict for {domain flops} $domains {
  dict set shares $domain [expr { max(1, round(double([llength $flops]) * $chain_count / $total)) }]
}
while { [tcl::mathop::+ {*}[dict values $shares]] != $chain_count } {
  set step [expr { [tcl::mathop::+ {*}[dict values $shares]] < $chain_count ? 1 : -1 }]
  set best ""
  dict for {domain share} $shares {
    if { $step < 0 && $share == 1 } {
      continue
    }
    set length [expr { double([llength [dict get $domains $domain]]) / $share }]
    if { $best eq "" || ($step > 0 && $length > $best_length) || ($step < 0 && $length < $best_length) } {
      set best $domain
      set best_length $length
    }
  }
  dict incr shares $best $step
}

# Order each chain in a serpentine over its own vertical strip
proc serpentine { flops row_height } {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr { $y / $row_height }]
    set key [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

set row_height [expr { 40 * [$block getDbUnitsPerMicron] }]
set chains {}
dict for {domain flops} $domains {
  set share [dict get $shares $domain]
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  for { set part 0 } { $part < $share } { incr part } {
    set first [expr { $part * $count / $share }]
    set last [expr { ($part + 1) * $count / $share - 1 }]
    lappend chains [list $domain [serpentine [lrange $flops $first $last] $row_height]]
  }
}

# Keep a synchronizer's first stage off the end of a chain
proc first_stage { inst } {
  return [string match *stage1_q* [$inst getName]]
}

set fixed {}
foreach chain $chains {
  lassign $chain domain order
  set end [expr { [llength $order] - 1 }]
  if { [first_stage [lindex $order $end]] } {
    for { set index [expr { $end - 1 }] } { $index >= 0 } { incr index -1 } {
      if { ![first_stage [lindex $order $index]] } {
        set swap [lindex $order $index]
        lset order $index [lindex $order $end]
        lset order $end $swap
        break
      }
    }
  }
  lappend fixed [list $domain $order]
}
set chains $fixed

# Find or make the scan enable net
set enable_port [$block findBTerm scan_en]
set scan_enable [$enable_port getNet]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $enable_port connect $scan_enable
}

# Hold the left-out registers in functional mode with a tie cell each
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach inst $excluded {
  set name [$inst getName]
  set tie [odb::dbInst_create $block $tie_master "${name}_scan_tie"]
  $tie setLocation {*}[$inst getLocation]
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $block "${name}_scan_low"]
  [$tie findITerm L_LO] connect $low
  [$inst findITerm SCD] connect $low
  [$inst findITerm SCE] connect $low
  puts $report "excluded $name, clocked ahead of the test clock muxes"
}
puts "Scan flops left out of the chains: [llength $excluded]"

# Stitch each chain from scan_in to scan_out
set index 0
foreach chain $chains {
  lassign $chain domain order
  set input_port [$block findBTerm "scan_in\[$index\]"]
  set output_port [$block findBTerm "scan_out\[$index\]"]
  if { $input_port eq "NULL" || $output_port eq "NULL" } {
    error "no scan port for chain $index"
  }
  set previous [$input_port getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $input_port connect $previous
  }
  puts $report "chain $index $domain [llength $order] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    puts $report "  [$inst getName]"
  }

  # Replace the tie that held scan_out low
  set old [$output_port getNet]
  $output_port disconnect
  $output_port connect $previous
  if { $old ne "NULL" && [llength [$old getBTerms]] == 0 } {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if { [string match *tielo* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1 } {
        odb::dbInst_destroy $driver
      }
    }
    if { [llength [$old getITerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }
  puts "Scan chain $index: $domain, [llength $order] flops"
  incr index
}
close $report
