# Clock trees

# Each tree is built from its root cell down, in place of the stock
# builder: a trunk from the root cell to the middle of the sinks, upper
# levels of at most four branches, two lowest levels of at most eight, and
# clock gates only as leaf drivers of at most four registers. Every register
# sits the same number of cells below its root, so the skew comes from the
# wires and the leaf drivers, and the leaf buffers of the ungated clusters
# are sized last against the gated leaves.

set block [ord::get_db_block]
set db [ord::get_db]
set ::tree_dbu [$block getDbUnitsPerMicron]
source $::env(FLOORPLAN_TCL)

# Root cells of the trees, each with its output pin
if { ![info exists ::clock_tree_roots] } {
  set ::clock_tree_roots {fabric u_fab_switch.u_merge link u_link_switch.u_merge apb u_apb_test_mux.u_cell}
}
set ::tree_clock {fabric fab_a link link_a apb pclk}

# Cells and sizes of the levels
set leaf_cell sg13g2_buf_4
set lower_cell sg13g2_buf_8
set upper_cell sg13g2_buf_16
set leaf_registers 8
set gate_registers 4
set lower_branches 8
set upper_branches 4
# Half perimeters of the leaf clusters. A gate drives its registers within
# 50 um, a leaf buffer within 100 um, which keeps each leaf net's wire
# delay far below 0.1 ns.
set gate_span 50.0
set leaf_span 100.0
# A repeater on the trunk every 1,600 um of Manhattan distance. A second
# buf_16 on a 1,400 um trunk gained only 0.03 ns.
set trunk_step 1600.0

# Return the location of a pin in microns
proc ::tree_pin_xy { iterm } {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    set box [$iterm getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::tree_dbu }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::tree_dbu }]]
  }
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::tree_dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::tree_dbu }]]
}

# Return the pin channel that holds a point, or -1 outside every channel
# The macro pins on the channel's edges count as inside.
proc ::tree_region { x y } {
  set index 0
  foreach channel $::floorplan_pin_channels {
    lassign $channel x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 - 2.0 && $y <= $y1 + 2.0 } {
      return $index
    }
    incr index
  }
  return -1
}

# Split items {x y ...} into a number of groups of near-equal size
# Each cut runs across the longer side of the items' bounding box, so that
# the groups stay compact. Items in a pin channel are first kept apart from
# the rest: the macro rows block Metal1 to Metal4, and a buffer between a
# channel and the logic below the block was legalized below the rows and
# drove its channel sinks round them, 1.2 ns late with the global route's
# wires. Each region takes its share of the groups rounded up, so the
# split can return a group or two more than asked. Shares rounded to the
# nearest had overfilled the rest's branches, and 165 lowest-level
# buffers drove nine loads against the fanout limit of eight
# (runs/signoff_11.rst).
proc ::tree_split { items count } {
  if { $count <= 1 || [llength $items] <= 1 } {
    return [list $items]
  }
  set regions [dict create]
  foreach item $items {
    dict lappend regions [::tree_region [lindex $item 0] [lindex $item 1]] $item
  }
  if { [dict size $regions] > 1 } {
    set groups {}
    foreach region [lsort -integer [dict keys $regions]] {
      set members [dict get $regions $region]
      set share [expr { int(ceil(double($count) * [llength $members] / [llength $items])) }]
      lappend groups {*}[::tree_split $members $share]
    }
    return $groups
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -real -index [expr { $width >= $height ? 0 : 1 }] $items]
  set left [expr { $count / 2 }]
  set cut [expr { int(round(double([llength $sorted]) * $left / $count)) }]
  return [concat [::tree_split [lrange $sorted 0 [expr { $cut - 1 }]] $left] \
    [::tree_split [lrange $sorted $cut end] [expr { $count - $left }]]]
}

# Split groups further until each spans at most a half perimeter
proc ::tree_compact { groups span } {
  set compact {}
  foreach group $groups {
    set xs [lmap item $group { lindex $item 0 }]
    set ys [lmap item $group { lindex $item 1 }]
    if { [llength $group] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span } {
      lappend compact {*}[::tree_compact [::tree_split $group 2] $span]
    } else {
      lappend compact $group
    }
  }
  return $compact
}

# Return the middle of items {x y ...}
proc ::tree_middle { items } {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr { $x + [lindex $item 0] }]
    set y [expr { $y + [lindex $item 1] }]
  }
  return [list [expr { $x / [llength $items] }] [expr { $y / [llength $items] }]]
}

# Place an instance at a point in microns
proc ::tree_place { inst xy } {
  lassign $xy x y
  $inst setLocation [expr { round($x * $::tree_dbu) }] [expr { round($y * $::tree_dbu) }]
  $inst setPlacementStatus PLACED
}

# Create a buffer at a point with a clock net on its output
# The net takes the buffer's name with a suffix: a net named like an
# instance has its extracted nodes (net:N) read back as pins of that
# instance, which the timer drops as unknown (STA-1652, over 1,000 per
# extraction in runs/signoff_9.rst), so the tree's wires lost part of their
# parasitics.
proc ::tree_buffer { master name xy } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  ::tree_place $inst $xy
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# Move input pins onto a net
proc ::tree_connect { net iterms } {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Return a pin's name as the timer prints it
proc ::tree_pin_name { iterm } {
  return [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Build the levels above a list of nodes {x y input}
# The last entry of branches is the lowest level. Returns the node of the
# buffer that drives the whole list.
proc ::tree_levels { tree nodes branches name depth } {
  upvar #0 ::tree_level_cells cells
  set level [llength $branches]
  set master [expr { $level == 0 ? $cells(lower) : $cells(upper) }]
  if { $level == 0 } {
    set children $nodes
  } else {
    set children {}
    set index 0
    foreach group [::tree_split $nodes [lindex $branches 0]] {
      if { $group ne "" } {
        lappend children [::tree_levels $tree $group [lrange $branches 1 end] ${name}_$index [expr { $depth + 1 }]]
      }
      incr index
    }
  }
  set buffer [::tree_buffer $master $name [::tree_middle $children]]
  ::tree_connect [[$buffer findITerm X] getNet] [lmap child $children { lindex $child 2 }]
  lappend ::tree_upper($tree) $buffer
  dict lappend ::tree_depth $tree,$depth $buffer
  return [concat [::tree_middle $children] [list [$buffer findITerm A]]]
}

# Double width and spacing for the trunk and the upper levels
# Twice the width halves the wire resistance, which decides the delay of
# the long upper nets, and the estimate's clock wire assumes it.
if { [$block findNonDefaultRule clock_wide] eq "NULL" } {
  create_ndr -name clock_wide -spacing {Metal2:Metal5 *2} -width {Metal2:Metal5 *2}
}

array set ::tree_level_cells [list lower $lower_cell upper $upper_cell]
array unset ::tree_leaves
array unset ::tree_upper
set ::tree_depth [dict create]
set ::tree_pins [dict create]
set ::tree_gated_pins [dict create]

dict for {tree root_name} $::clock_tree_roots {
  set root [$block findInst $root_name]
  if { $root eq "NULL" } {
    error "no root cell $root_name for the $tree tree"
  }
  set root_net [[$root findITerm X] getNet]
  set ::tree_upper($tree) {}
  set ::tree_leaves($tree) {}

  # Sort the root's loads
  set registers {}
  set gates {}
  set nodes {}
  foreach iterm [$root_net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] } {
      lappend nodes [concat [::tree_pin_xy $iterm] [list $iterm]]
    } elseif { [string match *lgcp* [$master getName]] } {
      lappend gates [$iterm getInst]
    } elseif { [$master isSequential] } {
      lappend registers [concat [::tree_pin_xy $iterm] [list $iterm]]
    }
  }
  set macros [llength $nodes]

  # Copy each clock gate for every four of its registers
  # A gate is a 1x cell, so it drives only a compact leaf. Each copy takes
  # the same enable and test enable, and sits at the middle of its
  # registers.
  set copies 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [concat [::tree_pin_xy $iterm] [list $iterm]]
      }
    }
    set groups [::tree_compact [::tree_split $loads [expr { ([llength $loads] + $gate_registers - 1) / $gate_registers }]] \
      $gate_span]
    set index 0
    foreach group $groups {
      if { $index == 0 } {
        set leaf $gate
      } else {
        set leaf [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_leaf$index"]
        foreach pin {GATE SCE} {
          [$leaf findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated_net getName]_leaf$index"]
        $net setSigType CLOCK
        [$leaf findITerm GCLK] connect $net
        ::tree_connect $net [lmap item $group { lindex $item 2 }]
        incr copies
      }
      ::tree_place $leaf [::tree_middle $group]
      lappend nodes [concat [::tree_middle $group] [list [$leaf findITerm CLK]]]
      foreach item $group {
        set pin [::tree_pin_name [lindex $item 2]]
        dict lappend ::tree_pins $tree $pin
        dict set ::tree_gated_pins $pin 1
      }
      incr index
    }
  }

  # Cluster the ungated registers under leaf buffers
  set index 0
  set groups [::tree_split $registers [expr { ([llength $registers] + $leaf_registers - 1) / $leaf_registers }]]
  foreach group [::tree_compact $groups $leaf_span] {
    if { $group eq "" } {
      continue
    }
    set buffer [::tree_buffer $leaf_cell clock_${tree}_leaf_$index [::tree_middle $group]]
    ::tree_connect [[$buffer findITerm X] getNet] [lmap item $group { lindex $item 2 }]
    lappend nodes [concat [::tree_middle $group] [list [$buffer findITerm A]]]
    set pins [lmap item $group { ::tree_pin_name [lindex $item 2] }]
    lappend ::tree_leaves($tree) [list $buffer $pins]
    dict lappend ::tree_pins $tree {*}$pins
    incr index
  }

  # Choose the branching of the levels above the leaves
  # The two lowest levels take eight branches each. Above them every level
  # takes four, and the top one only as many as the count needs.
  set lowest [expr { ([llength $nodes] + $lower_branches - 1) / $lower_branches }]
  set second [expr { ($lowest + $lower_branches - 1) / $lower_branches }]
  set branches {}
  if { $lowest > 1 } {
    set span 1
    while { $span < $second } {
      lappend branches $upper_branches
      set span [expr { $span * $upper_branches }]
    }
    if { $branches ne "" } {
      lset branches 0 [expr { int(ceil($second / double($span / $upper_branches))) }]
    }
    lappend branches [expr { min($lower_branches, $lowest) }]
  }
  set top [::tree_levels $tree $nodes $branches clock_${tree}_level 1]

  # Run the trunk from the root cell to the top of the tree
  # Repeaters stand along the Manhattan path, first along x, then y.
  lassign [::tree_pin_xy [$root findITerm X]] root_x root_y
  lassign $top top_x top_y top_input
  set length [expr { abs($top_x - $root_x) + abs($top_y - $root_y) }]
  set stages [expr { int(ceil($length / $trunk_step)) }]
  set input $top_input
  for { set stage [expr { $stages - 1 }] } { $stage >= 0 } { incr stage -1 } {
    set along [expr { $length * $stage / double($stages) }]
    set run_x [expr { abs($top_x - $root_x) }]
    if { $along <= $run_x } {
      set xy [list [expr { $root_x + ($top_x > $root_x ? $along : -$along) + ($stage == 0 ? 6.0 : 0.0) }] $root_y]
    } else {
      set xy [list $top_x [expr { $root_y + ($top_y > $root_y ? 1 : -1) * ($along - $run_x) }]]
    }
    set repeater [::tree_buffer $upper_cell clock_${tree}_trunk_$stage $xy]
    ::tree_connect [[$repeater findITerm X] getNet] [list $input]
    lappend ::tree_upper($tree) $repeater
    dict lappend ::tree_depth $tree,0 $repeater
    set input [$repeater findITerm A]
  }
  ::tree_connect $root_net [list $input]

  # Route the trunk and the upper levels wide
  # The two lowest levels span a few hundred microns at most, and the
  # router gave up the rule net by net when every tree net carried it.
  set deepest 0
  while { [dict exists $::tree_depth $tree,[expr { $deepest + 1 }]] } {
    incr deepest
  }
  for { set depth 0 } { $depth <= $deepest - 2 } { incr depth } {
    foreach buffer [dict get $::tree_depth $tree,$depth] {
      assign_ndr -ndr clock_wide -net [[[$buffer findITerm X] getNet] getName]
    }
  }

  puts [format "Clock tree %s: %d registers in %d leaves, %d gates as %d gate leaves (%d copies), %d macros, branches %s, trunk %.0f um in %d stages" \
    $tree [llength $registers] [llength $::tree_leaves($tree)] [llength $gates] [expr { [llength $gates] + $copies }] \
    $copies $macros "$branches $lower_branches" $length $stages]
}

# Give the switch registers on each clock port a buffer of their own
# The seven registers of each source domain otherwise hang on the port
# beside the switch gate, and sign-off reads them as registers with no tree
# and the port with a fanout of eight.
foreach port {fab_a fab_b link_a link_b} {
  set net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && [$master isSequential] && ![string match *lgcp* [$master getName]] } {
      lappend loads [concat [::tree_pin_xy $iterm] [list $iterm]]
    }
  }
  if { $loads eq "" } {
    error "no switch register on the clock port $port"
  }
  set buffer [::tree_buffer sg13g2_buf_4 clock_switch_$port [::tree_middle $loads]]
  ::tree_connect [[$buffer findITerm X] getNet] [lmap item $loads { lindex $item 2 }]
  [$buffer findITerm A] connect $net
  puts "Switch registers of $port: [llength $loads] behind clock_switch_$port"
}

# Return the slow-corner arrival of the running clocks at each pin
# The arrival is the midpoint of early and late, keyed by the pin's name as
# the timer prints it. Pins default to every register clock pin.
proc ::tree_arrivals { {pins ""} } {
  sta::worst_slack_cmd max
  if { $pins eq "" } {
    set pins [all_registers -clock_pins]
  }
  set clocks [join [dict values $::tree_clock] |]
  set table [dict create]
  foreach pin $pins {
    set times {}
    foreach side {min max} {
      set paths [[lindex [$pin vertices] end] path_iterator rise $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { [regexp "^\\S+ slow \\S+ ($clocks) \\^ \\(clock prop" [$path tag]] } {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
    if { $times ne "" } {
      dict set table [get_full_name $pin] [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2e-9 }]
    }
  }
  return $table
}

# Return the mean of a table's entries for a list of pins
proc ::tree_mean { table pins } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    if { [dict exists $table $pin] } {
      set sum [expr { $sum + [dict get $table $pin] }]
      incr count
    }
  }
  return [expr { $count ? $sum / $count : "" }]
}

# Print each tree's register spread and the arrival at each level
proc ::tree_report { label } {
  set table [::tree_arrivals]
  dict for {tree clock} $::tree_clock {
    set times {}
    set ungated {}
    set gated {}
    foreach pin [dict get $::tree_pins $tree] {
      if { [dict exists $table $pin] } {
        lappend times [dict get $table $pin]
        if { [dict exists $::tree_gated_pins $pin] } {
          lappend gated [dict get $table $pin]
        } else {
          lappend ungated [dict get $table $pin]
        }
      }
    }
    if { $times eq "" } {
      error "no register of the $tree tree has an arrival of $clock"
    }
    set sorted [lsort -real $times]
    set count [llength $sorted]
    puts [format "%s: %s tree, %d registers, min %.3f mean %.3f max %.3f ns, spread %.3f ns, 5%% at %.3f, 95%% at %.3f ns" \
      $label $tree $count [lindex $sorted 0] [expr { [::tcl::mathop::+ {*}$sorted] / $count }] [lindex $sorted end] \
      [expr { [lindex $sorted end] - [lindex $sorted 0] }] [lindex $sorted [expr { $count / 20 }]] \
      [lindex $sorted [expr { $count * 19 / 20 }]]]
    foreach {kind values} [list ungated $ungated gated $gated] {
      if { $values ne "" } {
        puts [format "%s: %s tree, %d %s registers, mean %.3f ns, %.3f to %.3f ns" $label $tree [llength $values] $kind \
          [expr { [::tcl::mathop::+ {*}$values] / [llength $values] }] [tcl::mathfunc::min {*}$values] \
          [tcl::mathfunc::max {*}$values]]
      }
    }
    for { set depth 0 } { [dict exists $::tree_depth $tree,$depth] } { incr depth } {
      set outputs [lmap buffer [dict get $::tree_depth $tree,$depth] { get_pins [string map {\\ ""} [$buffer getName]]/X }]
      set values [dict values [::tree_arrivals $outputs]]
      if { $values ne "" } {
        puts [format "%s: %s tree, level %d, %d buffers, output arrival %.3f to %.3f ns" $label $tree $depth \
          [llength $outputs] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
      }
    }
  }
}

# Return the register clock pins below a net, through buffers and gates
proc ::tree_registers_below { net } {
  set pins {}
  set nets [list $net]
  while { $nets ne "" } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [string match sg13g2_buf_* [$master getName]] } {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      } elseif { [string match *lgcp* [$master getName]] } {
        lappend nets [[[$iterm getInst] findITerm GCLK] getNet]
      } elseif { [$master isSequential] && ![$master isBlock] } {
        lappend pins [::tree_pin_name $iterm]
      }
    }
  }
  return $pins
}

# Time every size of a set of buffers and keep the one nearest a target
# Buffers are {instance pins} lists by tree, and targets a time by tree.
proc ::tree_size { buffers sizes targets label } {
  set db [ord::get_db]
  set means [dict create]
  set first [dict create]
  dict for {tree list} $buffers {
    foreach entry $list {
      dict set first [[lindex $entry 0] getName] [[[lindex $entry 0] getMaster] getName]
    }
  }
  foreach size $sizes {
    dict for {tree list} $buffers {
      foreach entry $list {
        [lindex $entry 0] swapMaster [$db findMaster $size]
      }
    }
    set table [::tree_arrivals]
    dict for {tree list} $buffers {
      foreach entry $list {
        dict set means [[lindex $entry 0] getName] $size [::tree_mean $table [lindex $entry 1]]
      }
    }
  }
  dict for {tree list} $buffers {
    set counts [dict create]
    foreach entry $list {
      set buffer [lindex $entry 0]
      set best ""
      dict for {size mean} [dict get $means [$buffer getName]] {
        if { $mean ne "" && ($best eq "" || abs($mean - [dict get $targets $tree]) < $best_error) } {
          set best $size
          set best_error [expr { abs($mean - [dict get $targets $tree]) }]
        }
      }
      # Keep the size of a buffer with no register below it (SRAM clocks only)
      if { $best eq "" } {
        set best [dict get $first [$buffer getName]]
      }
      $buffer swapMaster [$db findMaster $best]
      dict incr counts $best
    }
    puts [format "Clock tree %s: %s sized against %.3f ns: %s" $tree $label [dict get $targets $tree] $counts]
  }
}

# Size the lowest level against each tree's median register
# Branches of the upper levels differ in wire length, and the lowest level
# evens them out before the leaves are sized.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
::tree_report "Clock tree before sizing"
set table [::tree_arrivals]
set lowest [dict create]
set targets [dict create]
foreach tree [dict keys $::tree_clock] {
  set depth 0
  while { [dict exists $::tree_depth $tree,[expr { $depth + 1 }]] } {
    incr depth
  }
  dict set lowest $tree [lmap buffer [dict get $::tree_depth $tree,$depth] {
    list $buffer [::tree_registers_below [[$buffer findITerm X] getNet]]
  }]
  set times [lsort -real [lmap pin [dict get $::tree_pins $tree] { expr { [dict exists $table $pin] ? [dict get $table $pin] : [continue] } }]]
  dict set targets $tree [lindex $times [expr { [llength $times] / 2 }]]
}
::tree_size $lowest {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} $targets "lowest level"

# Size the ungated leaf buffers against the gated leaves
# A clock gate leaf is slower than a buffer leaf, and the difference is
# made up at the ungated leaf ends, never above them.
set table [::tree_arrivals]
set leaves [dict create]
set targets [dict create]
foreach tree [dict keys $::tree_clock] {
  dict set leaves $tree $::tree_leaves($tree)
  set gated [lsort -real [lmap pin [dict get $::tree_pins $tree] {
    expr { [dict exists $::tree_gated_pins $pin] && [dict exists $table $pin] ? [dict get $table $pin] : [continue] }
  }]]
  if { $gated eq "" } {
    error "no gated register of the $tree tree has an arrival"
  }
  dict set targets $tree [lindex $gated [expr { [llength $gated] / 2 }]]
}
::tree_size $leaves {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} $targets "leaves"
::tree_report "Clock tree after sizing"

# Keep repair off the trunk and the upper levels
# The first trunk repeater stays free, because the tree balance for shift
# puts delay cells in front of it.
foreach tree [dict keys $::tree_clock] {
  foreach buffer $::tree_upper($tree) {
    if { ![string match *_trunk_0 [$buffer getName]] } {
      $buffer setDoNotTouch 1
    }
    [[$buffer findITerm X] getNet] setDoNotTouch 1
  }
}
