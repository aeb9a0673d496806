# Antenna diodes by the kit's per-layer rule

set ::antenna_strict_margin 2.0
set ::antenna_strict_rounds 3

# Load the design when run alone
# Sourced at the end of flow/eco.tcl, the stage works on the session's
# routed design and leaves fill to the ECO. Run alone on a variant, it
# reads 6_final.odb and writes 6_1_fill.odb, as the ECO does.
set antenna_strict_alone [expr { [ord::get_db_block] eq "NULL" }]
if { $antenna_strict_alone } {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 6_final.odb 6_final.sdc
  remove_fillers
  set ::all_args [list -output_drc $::env(REPORTS_DIR)/antenna_strict_drc.rpt -droute_end_iter 64 -verbose 1]
}

# Read gate areas and pin metal from the LEFs
# The database keeps a pin's antenna values, but its Tcl interface cannot
# return them, so they are read from the same LEF files.
proc ::antenna_strict_read_lef { path } {
  set in [open $path r]
  set macro ""
  set pin ""
  set layer ""
  while { [gets $in line] >= 0 } {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set macro [lindex $words 1] }
      PIN { set pin [lindex $words 1] ; set layer "" }
      LAYER { set layer [lindex $words 1] }
      ANTENNAGATEAREA {
        set key "$macro/$pin"
        set area [lindex $words 1]
        if { ![info exists ::antenna_strict_gate($key)] || $area > $::antenna_strict_gate($key) } {
          set ::antenna_strict_gate($key) $area
        }
      }
      ANTENNAMAXAREACAR {
        set key "$macro/$pin"
        set level [[[ord::get_db_tech] findLayer [lindex $words 3]] getRoutingLevel]
        set ratio [lindex $words 1]
        if { ![info exists ::antenna_strict_car($key)] || $ratio > [lindex $::antenna_strict_car($key) 0] } {
          set ::antenna_strict_car($key) [list $ratio $level]
        }
      }
      RECT {
        if { $pin ne "" && $layer eq "Metal1" } {
          lassign [lrange $words 1 4] x0 y0 x1 y1
          set key "$macro/$pin"
          if { ![info exists ::antenna_strict_metal1($key)] } {
            set ::antenna_strict_metal1($key) 0.0
          }
          set ::antenna_strict_metal1($key) [expr { $::antenna_strict_metal1($key) + ($x1 - $x0) * ($y1 - $y0) }]
        }
      }
      END {
        if { [lindex $words 1] eq $pin } {
          set pin ""
        }
      }
    }
  }
  close $in
}
array unset ::antenna_strict_gate
array unset ::antenna_strict_car
array unset ::antenna_strict_metal1
set antenna_strict_lefs [concat $::env(SC_LEF) [expr { [info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : "" }]]
foreach lef $antenna_strict_lefs {
  ::antenna_strict_read_lef $lef
}
if { [array size ::antenna_strict_gate] == 0 } {
  error "antenna_strict: no ANTENNAGATEAREA in $antenna_strict_lefs"
}
puts "antenna_strict: [array size ::antenna_strict_gate] gate pins, [array size ::antenna_strict_car] with their own cumulative ratio"

# Ratio inside a pin, counted from the layer given
proc ::antenna_strict_inside { key level } {
  if { [info exists ::antenna_strict_car($key)] } {
    lassign $::antenna_strict_car($key) ratio from
    return [expr { $level >= $from ? $ratio : 0.0 }]
  }
  if { [info exists ::antenna_strict_metal1($key)] && [info exists ::antenna_strict_gate($key)] } {
    return [expr { $::antenna_strict_metal1($key) / $::antenna_strict_gate($key) }]
  }
  return 0.0
}

# Find the gates within the margin of the limit
# check_antennas leaves out the metal inside a pin, which the kit's rule
# adds on every layer above it: a cell's Metal1 input pin (up to 7.5 times
# its gate area) and an SRAM pin's own wiring (ANTENNAMAXAREACAR, up to 63).
# repair_antennas cannot make up for it, because its -ratio_margin lowers
# only the partial ratios and the kit limits metal by the cumulative ratio
# alone. The pin's own ratio is therefore added to the checker's cumulative
# ratio on each metal where the checker applied the plain limit (no
# diffusion joined yet). The report of the whole die is about 300 MB, so it
# is removed once read.
# A net that an SRAM output drives takes the plain limit too. The checker
# raises the limit by the macro pin's diffusion from its LEF, but the kit's
# deck, made stricter, found a gate on such a net over the plain limit
# (Metal2, 221.6 against 200, runs/signoff_14.rst).
set ::antenna_strict_driven [dict create]
proc ::antenna_strict_macro_driven { net_name } {
  if { ![dict exists $::antenna_strict_driven $net_name] } {
    set net [[ord::get_db_block] findNet $net_name]
    if { $net eq "NULL" } {
      set net [[ord::get_db_block] findNet [string map {\\ ""} $net_name]]
    }
    if { $net eq "NULL" } {
      error "antenna_strict: no net $net_name in the design"
    }
    set macro 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock] } {
        set macro 1
      }
    }
    dict set ::antenna_strict_driven $net_name $macro
  }
  return [dict get $::antenna_strict_driven $net_name]
}

proc ::antenna_strict_pins { } {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set report [file join $::env(OBJECTS_DIR) antenna_strict_check.txt]
  file delete $report
  check_antennas -verbose -report_file $report
  if { ![file exists $report] || [file size $report] == 0 } {
    error "antenna_strict: check_antennas wrote no report"
  }

  set in [open $report r]
  set worst [dict create]
  set net ""
  set key ""
  set layer ""
  set ratio ""
  set gates 0
  while { [gets $in line] >= 0 } {
    # Names keep their escapes, so the lines are split by pattern, not as lists
    if { [regexp {^Net: (\S+)} $line -> net] } {
    } elseif { [regexp {^\s+Pin:\s+(\S+)/(\S+) \((\S+)\)} $line -> inst_name mterm master] } {
      set pin "$inst_name/$mterm"
      set key "$master/$mterm"
      incr gates
    } elseif { [regexp {^\s+Layer: (\S+)} $line -> layer_name] } {
      set layer [$tech findLayer $layer_name]
      set ratio ""
    } elseif { $ratio eq "" && [regexp {Cumulative area ratio:\s+([-0-9.]+)} $line -> ratio] } {
    } elseif { [regexp {Required ratio:\s+([-0-9.]+) \(Cumulative area\)} $line -> required] } {
      if { [$layer getType] ne "ROUTING" } {
        continue
      }
      set limit [[$layer getDefaultAntennaRule] getCAR]
      if { $limit <= 0 || (abs($required - $limit) > 0.01 && ![::antenna_strict_macro_driven $net]) } {
        continue
      }
      set total [expr { $ratio + [::antenna_strict_inside $key [$layer getRoutingLevel]] }]
      set ratio_limit [expr { $limit * (1.0 - $::antenna_strict_margin / 100.0) }]
      if { $total >= $ratio_limit && (![dict exists $worst $pin] || $total > [lindex [dict get $worst $pin] end]) } {
        dict set worst $pin [list $net $inst_name $mterm $layer_name $total]
      }
    }
  }
  close $in
  file delete $report
  if { $gates == 0 } {
    error "antenna_strict: the checker's report lists no gate"
  }

  set found {}
  dict for {pin item} $worst {
    lassign $item net inst_name mterm layer_name total
    set inst [$block findInst $inst_name]
    if { $inst eq "NULL" } {
      error "antenna_strict: no instance $inst_name in the design"
    }
    puts [format "antenna_strict: %s on %s, %.2f on %s" $pin $net $total $layer_name]
    lappend found [$inst findITerm $mterm]
  }
  puts "antenna_strict: $gates gates checked, [llength $found] within $::antenna_strict_margin% of the limit"
  return $found
}

# Place a diode beside each gate
proc ::antenna_strict_diodes { iterms } {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  if { $diode eq "NULL" } {
    error "antenna_strict: no sg13g2_antennanp in the libraries"
  }
  set count 0
  while { [$block findInst antenna_strict_[expr { $count + 1 }]] ne "NULL" } {
    incr count
  }
  set nets {}
  foreach iterm $iterms {
    set gate [$iterm getInst]
    set net [$iterm getNet]
    incr count
    set inst [odb::dbInst_create $block $diode antenna_strict_$count]
    $inst setOrient [$gate getOrient]
    $inst setLocation {*}[$gate getLocation]
    $inst setPlacementStatus PLACED
    # A net of the clock tree's levels is kept from repair
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $held
    dict set nets [$net getName] $net
  }

  # Legalize the diodes alone
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![string match antenna_strict_* [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  return [dict values $nets]
}

# Route the nets with new diodes again
proc ::antenna_strict_route { nets } {
  foreach net $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "antenna_strict: [llength $nets] nets to route again"
  set_global_routing_layer_adjustment Metal2 0.45
  set_global_routing_layer_adjustment Metal3 0.35
  set_global_routing_layer_adjustment Metal4-Metal5 0.05
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -congestion_iterations 60 -allow_congestion -verbose
  detailed_route {*}$::all_args
}

# Repeat until no gate is within the margin
# Each round reroutes only the nets that got a diode, but the detailed
# router may move neighbouring wires too, so the check runs again on the
# result. The flow's own antenna loop follows every route.
set antenna_strict_round 0
while { 1 } {
  set antenna_strict_found [::antenna_strict_pins]
  if { [llength $antenna_strict_found] == 0 } {
    break
  }
  incr antenna_strict_round
  if { $antenna_strict_round > $::antenna_strict_rounds } {
    error "antenna_strict: gates remain within the margin after $::antenna_strict_rounds rounds"
  }
  puts "antenna_strict: round $antenna_strict_round"
  ::antenna_strict_route [::antenna_strict_diodes $antenna_strict_found]
  source [file join [file dirname $::env(FASTROUTE_TCL)] detail_route_antennas.tcl]
}
puts "antenna_strict: clean after $antenna_strict_round rounds"

# Fill, check and write the variant's fill stage
if { $antenna_strict_alone } {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  if { ![design_is_routed] } {
    error "antenna_strict: unrouted nets remain"
  }
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
