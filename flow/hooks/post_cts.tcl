# Clock tree finishing and timing repair

set block [ord::get_db_block]
set muxes {fabric u_fab_test_mux.u_cell link u_link_test_mux.u_cell apb u_apb_test_mux.u_cell}

# Return the instance that drives a net
proc ::driving_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the net that an instance's pin drives or reads
proc ::pin_net { instance pin } {
  return [[[[ord::get_db_block] findInst $instance] findITerm $pin] getNet]
}

# Drive each tree root from a buffer beside its test clock mux
# The builder places the root buffers at the middle of their sinks, about a
# millimetre from the mux, and a mux2 driving that wire costs over 1 ns.
# insert_buffer appends a number to the name that it is given.
set roots {}
dict for {tree mux} $muxes {
  lassign [[$block findInst $mux] getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [[::pin_net $mux X] getName]] \
    -location [list [expr { $x / 1000.0 + 8 }] [expr { $y / 1000.0 }]] -buffer_name clock_root_$tree
  dict set roots $tree [get_full_name [lindex [get_cells clock_root_${tree}*] 0]]
}
puts "Tree roots: $roots"

# Take out the buffers that the builder put on the clock ports
# Each source port feeds only its switch's gate and the switch's own
# registers, all within a few microns of the pin, so the port's driver
# needs no tree and the two buffer levels only add insertion.
set port_buffers {}
foreach port {fab_a fab_b link_a link_b} {
  set nets [list [[$block findBTerm $port] getNet]]
  while { $nets ne "" } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        lappend port_buffers [$inst getName]
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
}
if { $port_buffers ne "" } {
  remove_buffers {*}$port_buffers
}
puts "Buffers removed from the clock ports: [llength $port_buffers]"

# Give each switch's registers one buffer of their own below the port
# With the builder's buffers gone, the seven registers of each source
# domain hung on the port itself, which sign-off reads as registers with no
# tree between (and a port fanout of nine). One buffer beside them drives
# the registers; the switch's gate stays on the port, so the insertion to
# the rest of the die does not grow.
foreach port {fab_a fab_b link_a link_b} {
  set net [[$block findBTerm $port] getNet]
  set pins {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isSequential] && ![string match *lgcp* [[$inst getMaster] getName]]
         && [$iterm isInputSignal] } {
      lappend pins [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
  }
  if { [llength $pins] == 0 } {
    error "no switch register on the clock port $port"
  }
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [expr { $x / [llength $pins] / double($dbu) }] [expr { $y / [llength $pins] / double($dbu) }]] \
    -buffer_name clock_switch_$port
  puts "Switch registers of $port: [llength $pins] behind a buffer of their own"
}

# Take out the builder's latency padding
# The builder pads every branch to its own estimate of the slowest gated
# branch, which lay 0.4 ns above what the timer finds for that branch once
# each clock gate sits at its registers. The padding goes, and the ungated
# registers are brought back up to the gated ones below.
set padding {}
foreach inst [$block getInsts] {
  if { [string match delaybuf_* [$inst getName]] } {
    lappend padding [$inst getName]
  }
}
if { $padding ne "" } {
  remove_buffers {*}$padding
}
puts "Delay buffers removed: [llength $padding]"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return each register clock pin's slow-corner arrival of a clock
# Pins are keyed by instance and pin name without escapes, so that the
# names from the database and from the timer meet.
proc ::arrival_table { clock } {
  sta::worst_slack_cmd max
  set table [dict create]
  foreach pin [all_registers -clock_pins] {
    set times {}
    foreach side {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { [regexp "^\\S+ slow \\S+ $clock \\^ \\(clock prop" [$path tag]] } {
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

# Return the mean arrival over the pins of a list that the table holds
proc ::mean_of { table pins } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    if { [dict exists $table $pin] } {
      set sum [expr { $sum + [dict get $table $pin] }]
      incr count
    }
  }
  if { $count == 0 } {
    return ""
  }
  return [expr { $sum / $count }]
}

# Return the register clock pins below a net, through buffers only
proc ::registers_below { net } {
  set pins {}
  set nets [list $net]
  while { $nets ne "" } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        # The builder's dummy loads are buffers with nothing on their output
        set output [[$inst findITerm X] getNet]
        if { $output ne "NULL" } {
          lappend nets $output
        }
      } else {
        lappend pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}

# Bring each tree's ungated registers up to its gated ones
# The ungated registers hang on the largest net that the builder named
# after its register tree, and buffers go in right below its driver.
set gates {}
set gate_pins [dict create]
foreach inst [$block getInsts] {
  if { [string match sg13g2_*lgcp* [[$inst getMaster] getName]] } {
    dict set gate_pins [string map {\\ ""} [$inst getName]]/CLK 1
    set gated_net [[$inst findITerm GCLK] getNet]
    if { $gated_net ne "NULL" } {
      lappend gates $inst [::registers_below $gated_net]
    }
  }
}
foreach {tree clock} {fabric fab_a link link_a} {
  set table [::arrival_table $clock]
  set best ""
  set best_pins {}
  foreach net [$block getNets] {
    if { ![string match *_regs [$net getName]] } {
      continue
    }
    set pins [::registers_below $net]
    if { [llength $pins] > [llength $best_pins] && [::mean_of $table $pins] ne "" } {
      set best $net
      set best_pins $pins
    }
  }
  if { $best eq "" } {
    error "no register tree found for $tree"
  }
  set ungated [dict create]
  foreach pin $best_pins {
    dict set ungated $pin 1
  }
  set gated {}
  foreach pin [dict keys $table] {
    if { ![dict exists $ungated $pin] && ![dict exists $gate_pins $pin] && ![string match u_*_switch.* $pin]
         && ![string match */A_CLK $pin] } {
      lappend gated $pin
    }
  }
  # Each sg13g2_buf_16 there adds about 0.094 ns at the slow corner.
  lassign [[::driving_inst $best] getLocation] x y
  set added 0
  for { set round 0 } { $round < 2 } { incr round } {
    set ungated_mean [::mean_of $table $best_pins]
    set gated_mean [::mean_of $table $gated]
    puts [format "%s tree: ungated registers at %.3f ns, gated at %.3f ns" $tree $ungated_mean $gated_mean]
    set count [expr { min(8 - $added, round(($gated_mean - $ungated_mean) / 0.094)) }]
    if { $count <= 0 } {
      break
    }
    for { set index 0 } { $index < $count } { incr index } {
      insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$best getName]] \
        -location [list [expr { $x / 1000.0 + 4 }] [expr { $y / 1000.0 }]] -buffer_name clock_level_$tree
      incr added
    }
    estimate_parasitics -placement
    set table [::arrival_table $clock]
  }
  puts "$tree tree: $added buffers below [$best getName]"

  # Delay the clock gates whose registers lie early
  # A gate with one or two registers drives them without a buffer level and
  # lies about 0.4 ns ahead of the rest. A gate whose registers' mean lies
  # more than 0.2 ns before the tree's gets delay cells in front of its
  # clock pin, the steps being slow-corner delays as for tck below.
  set tree_mean [::mean_of $table [concat $best_pins $gated]]
  set padded 0
  foreach {gate pins} $gates {
    set mean [::mean_of $table $pins]
    if { $mean eq "" || $tree_mean - $mean < 0.2 } {
      continue
    }
    set remaining [expr { $tree_mean - $mean }]
    lassign [$gate getLocation] x y
    set clock_pin [get_pins [string map {\\ ""} [$gate getName]]/CLK]
    foreach {cell delay} {sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd1_1 0.3 sg13g2_buf_4 0.1} {
      while { $remaining > 0.75 * $delay } {
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
          -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 + 4 }]] -buffer_name clock_gate_delay
        set remaining [expr { $remaining - $delay }]
        incr padded
      }
    }
  }
  estimate_parasitics -placement
  set table [::arrival_table $clock]
  set times {}
  foreach pin [concat $best_pins $gated] {
    if { [dict exists $table $pin] } {
      lappend times [dict get $table $pin]
    }
  }
  puts [format "%s tree: %d buffers ahead of early clock gates, registers from %.3f to %.3f ns" $tree $padded \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Put the forwarded clock back on the root of the link tree
set port_net [[$block findBTerm link_clk_out] getNet]
foreach iterm [$port_net getITerms] {
  if { [$iterm isOutputSignal] } {
    [[$iterm getInst] findITerm A] connect [::pin_net u_link_test_mux.u_cell X]
    puts "link_clk_out taken from [[::pin_net u_link_test_mux.u_cell X] getName]"
  }
}

# Clock each route-table macro ahead of its read registers
# The macro sits on the ungated fabric tree and its read registers behind the
# way's read clock gate, and the builder balances the two, which left macros
# up to 0.3 ns late against the registers that take their read data. Each
# macro is moved up to the net that clocks that gate, or higher while that
# net already has eight loads, so that it is early by the gate and its tree.
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set register ""
  foreach iterm [$macro getITerms] {
    if { [string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
      foreach load [[$iterm getNet] getITerms] {
        if { [string match sg13g2_sdf* [[[$load getInst] getMaster] getName]] } {
          set register [$load getInst]
        }
      }
    }
  }
  if { $register eq "" } {
    error "no read register found at the pins of [$macro getName]"
  }
  set net [[$register findITerm CLK] getNet]
  set gate [::driving_inst $net]
  while { $gate ne "" && [string match sg13g2_buf_* [[$gate getMaster] getName]] } {
    set net [[$gate findITerm A] getNet]
    set gate [::driving_inst $net]
  }
  if { $gate eq "" || ![string match *lgcp* [[$gate getMaster] getName]] } {
    error "the read registers of [$macro getName] are not behind a clock gate"
  }
  set net [[$gate findITerm CLK] getNet]
  while { [llength [$net getITerms]] > 8 } {
    set net [[[::driving_inst $net] findITerm A] getNet]
  }
  set clock_pin [$macro findITerm A_CLK]
  $clock_pin disconnect
  $clock_pin connect $net
  puts "Macro [$macro getName] clocked from [$net getName], ahead of [$gate getName]"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the mean tck arrival at the slow corner for each tree
# In shift, tck reaches every register through the three test clock muxes,
# so the trees' own insertions decide how far the chain ends and the
# crossings lie from tck's mean arrival.
proc ::tree_means { } {
  sta::worst_slack_cmd max
  array set sum {fabric 0.0 link 0.0 apb 0.0}
  array set count {fabric 0 link 0 apb 0}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if { [string match u_*_switch.* $name] } {
      continue
    }
    set tree ""
    foreach clock [get_property $pin clocks] {
      switch -glob [get_name $clock] {
        fab_* { set tree fabric }
        link_* { set tree link }
        pclk { set tree apb }
      }
    }
    if { $tree eq "" } {
      continue
    }
    set times {}
    foreach side {min max} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { [regexp {^\S+ slow \S+ tck \^ \(clock prop} [$path tag]] } {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
    if { $times ne "" } {
      set sum($tree) [expr { $sum($tree) + ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2e-9 }]
      incr count($tree)
    }
  }
  set means {}
  set total 0.0
  foreach tree {fabric link apb} {
    if { $count($tree) == 0 } {
      error "no register of the $tree tree sees tck"
    }
    dict set means $tree [expr { $sum($tree) / $count($tree) }]
    set total [expr { $total + $sum($tree) }]
  }
  dict set means all [expr { $total / ($count(fabric) + $count(link) + $count(apb)) }]
  return $means
}

# Bring a tree that lies early against tck's mean up with delay cells
# Delay goes in at the root after the test clock mux, so that the functional
# clock and tck move together. A tree within 0.25 ns of the mean is left
# alone, because its delay would count against the insertion limit. The
# steps are the slow-corner delays of a delay gate, a smaller one and a
# buffer, and each is used only while the tree is early by over half of it.
set means [::tree_means]
puts [format "Tree means before balancing: fabric %.3f link %.3f apb %.3f all %.3f ns" \
  [dict get $means fabric] [dict get $means link] [dict get $means apb] [dict get $means all]]
set steps {sg13g2_dlygate4sd3_1 0.55 sg13g2_dlygate4sd1_1 0.3 sg13g2_buf_8 0.1}
set added 0
dict for {tree mux} $muxes {
  set root [[$block findInst [dict get $roots $tree]] findITerm A]
  lassign [[$block findInst $mux] getLocation] x y
  set location [list [expr { $x / 1000.0 + 8 }] [expr { $y / 1000.0 + 4 }]]
  if { [dict get $means all] - [dict get $means $tree] < 0.25 } {
    continue
  }
  while { $added < 16 } {
    set deficit [expr { [dict get $means all] - [dict get $means $tree] }]
    set cell ""
    foreach {master delay} $steps {
      if { $deficit > $delay / 2 + 0.05 } {
        set cell $master
        break
      }
    }
    if { $cell eq "" } {
      break
    }
    insert_buffer -buffer_cell $cell -net [get_nets [[$root getNet] getName]] -load_pins [get_pins [dict get $roots $tree]/A] \
      -location $location -buffer_name clock_delay_${tree}_$added
    incr added
    estimate_parasitics -placement
    set means [::tree_means]
    puts [format "Added %s to the %s tree: mean %.3f ns against %.3f ns" $cell $tree [dict get $means $tree] [dict get $means all]]
  }
}
puts "Tree balance: $added delay cells"

# Return the input pins that a net drives
proc ::net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Delay the fabric switch's status into the sequencer for func1g5
# In func1g5 the switch's on_b register (on fab_b) and the first stage of
# the sequencer's synchronizer (on the fabric tree, fed by fab_b) are timed
# as one clock, and the tree's insertion made the hold check fail by
# 1.956 ns at the slow corner and 0.945 ns at the fast one (sign-off's
# timing on the first routed layout). The flow times func3g only, where the
# path is a bounded crossing, so its hold repair never saw it. Five delay
# gates (0.6 ns each at the slow corner, 0.27 ns at the fast one) go in
# front of the synchronizer, and are kept from repair.
set sync_pin [get_pins u_sequencer.u_fabric_on_b.stage1_q_reg/D]
if { [llength $sync_pin] != 1 } {
  error "no first stage of the sequencer's fabric status synchronizer"
}
lassign [[$block findInst u_sequencer.u_fabric_on_b.stage1_q_reg] getLocation] x y
for { set index 0 } { $index < 5 } { incr index } {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $sync_pin] -load_pins $sync_pin \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) + 4 }]] -buffer_name func1g5_hold
}
set hold_cells [get_cells func1g5_hold*]
if { [llength $hold_cells] != 5 } {
  error "expected five func1g5 hold cells, found [llength $hold_cells]"
}
set_dont_touch $hold_cells
puts "func1g5 hold: [llength $hold_cells] delay gates in front of u_sequencer.u_fabric_on_b.stage1_q_reg/D"

# Buffer the registers that lie far from their leaf buffer
# Some leaf nets reached registers 260 um from their buffer, across the
# route-table block, and sign-off read 249 ps of clock slew there at the
# typical corner against 150 ps. The register clock pins over 200 um from
# their driver get a buffer at their middle.
set far_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match sg13g2_buf_* [$master getName]] } {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if { $output eq "NULL" || [$output getSigType] ne "CLOCK" } {
    continue
  }
  lassign [$inst getLocation] x y
  set far {}
  set far_x 0
  set far_y 0
  foreach iterm [::net_loads $output] {
    set load [$iterm getInst]
    if { ![[$load getMaster] isSequential] || [[$load getMaster] isBlock] } {
      continue
    }
    lassign [$load getLocation] load_x load_y
    if { abs($load_x - $x) + abs($load_y - $y) > 200 * $dbu } {
      lappend far [get_pins [string map {\\ ""} [$load getName]]/[[$iterm getMTerm] getName]]
      incr far_x $load_x
      incr far_y $load_y
    }
  }
  if { [llength $far] == 0 } {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$output getName]] -load_pins $far \
    -location [list [expr { $far_x / [llength $far] / double($dbu) }] [expr { $far_y / [llength $far] / double($dbu) }]] \
    -buffer_name clock_far
  incr far_buffers
}
puts "Leaf buffers added for far registers: $far_buffers"

# Split every clock buffer that drives more than eight pins
# The builder gave the root of some read-clock trees sixteen branches
# (sign-off read a fanout of 16 against Liberty's 8). Each such buffer gets
# copies of the same size beside it, on the same input, and its loads are
# shared out in order of x, eight to a buffer, so that every branch keeps
# one buffer level and its latency. The copies are made in the database,
# after every insert_buffer, since the parasitics estimate does not follow
# such edits until it is made again.
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match sg13g2_buf_* [$master getName]] } {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if { $output eq "NULL" || [$output getSigType] ne "CLOCK" } {
    continue
  }
  set loads [::net_loads $output]
  if { [llength $loads] <= 8 } {
    continue
  }
  set loads [lsort -integer -command { apply {{a b} {
    expr { [lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0] }
  }} } $loads]
  set input [[$inst findITerm A] getNet]
  lassign [$inst getLocation] x y
  set groups [expr { ([llength $loads] + 7) / 8 }]
  for { set group 1 } { $group < $groups } { incr group } {
    set copy [odb::dbInst_create $block $master "[$inst getName]_split$group"]
    [$copy findITerm A] connect $input
    set net [odb::dbNet_create $block "[$output getName]_split$group"]
    $net setSigType CLOCK
    [$copy findITerm X] connect $net
    foreach iterm [lrange $loads [expr { $group * 8 }] [expr { $group * 8 + 7 }]] {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [expr { $x + round(4 * $group * $dbu) }] $y
    $copy setPlacementStatus PLACED
    incr split
  }
  puts "Clock buffer [$inst getName]: [llength $loads] loads shared with [expr { $groups - 1 }] copies"
}
puts "Clock buffers added by fanout: $split"

estimate_parasitics -placement

# Read the constraints again now that the tree exists, so that the port
# budgets count from the propagated clock arrivals
set ::clock_tree_built 1
source $::env(AX_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer the enables of the split clock gates
# Each copy of a gate is a further load on the gate's enable net, up to a
# millimetre from the others, and the unbuffered nets left a clock gating
# check 2 ns short that timing repair could not mend.
repair_design_helper

# Repair and legalize
repair_timing_helper
detailed_placement
global_connect
