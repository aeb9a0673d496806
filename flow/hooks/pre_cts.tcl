# Clock tree preparation

# Estimate clock wires as routed, at each corner's capacitance
# With the platform's clock wire, which is close to Metal2, the builder
# padded every branch and the fabric tree reached 3.6 ns instead of 3.1 ns,
# so the trees were then built against Metal4 at nominal RC. Routed and
# extracted at the sign-off corners, the fabric tree of that build grew
# from 2.596 to 3.052 ns of insertion and from 0.342 to 0.681 ns of skew
# (runs/cts_3.rst, runs/signoff_2.rst): the trunks run on Metal4 and
# Metal5, Metal5's extracted capacitance is 2.4 times the platform's, and
# sign-off scales the slow corner's capacitance by 1.12. The clock wire is
# now the mean of the fitted Metal4 and Metal5 values, scaled per corner
# as in corner_rc.tcl, which also sets the signal wires for the timing
# repair of this stage.
source [file join [file dirname [info script]] corner_rc.tcl]
foreach {corner scale} {slow 1.12 fast 0.88} {
  set_wire_rc -clock -corner $corner -resistance 6.57738E-04 -capacitance [expr { 1.896E-04 * $scale }]
}

# Take the forwarded clock's port buffer off the link tree
# The tree builder skips a clock net that already drives a buffer (CTS-0105),
# and the port buffer of link_clk_out sits on the root of the link tree, so
# the link registers would get no tree at all. The buffer goes back onto the
# root once the tree is built.
set block [ord::get_db_block]
set port_net [[$block findBTerm link_clk_out] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
  if { [$iterm isOutputSignal] } {
    set port_buffer [$iterm getInst]
  }
}
if { $port_buffer eq "" } {
  error "no buffer drives link_clk_out"
}
set input [$port_buffer findITerm A]
set ::link_out_root [[$input getNet] getName]
$input disconnect
puts "Port buffer [$port_buffer getName] of link_clk_out taken off $::link_out_root"

# Split each clock gate by the location of its registers
# Many gates clock registers spread over more than a millimetre (the body
# and egress words of a port lie near the crossbar paths that feed them),
# so each gate's own tree crossed the die after the gate, and the builder
# padded every other branch to match. Every 200 um square of a gate's
# registers gets its own copy of the gate, on the same enable, clock and
# test enable, placed at the middle of those registers. The copies are
# legalized with the tree buffers.
set grid 200.0
set dbu [$block getDbUnitsPerMicron]
set copies 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if { ![string match sg13g2_*lgcp* [$master getName]] } {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  if { $gated_net eq "NULL" } {
    continue
  }
  set squares [dict create]
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    dict lappend squares "[expr { int($x / $dbu / $grid) }] [expr { int($y / $dbu / $grid) }]" $iterm
  }
  if { [dict size $squares] < 2 } {
    continue
  }

  # Keep the largest square on the gate itself
  set order [lsort -decreasing -command { apply {{a b} {
    expr { [llength [lindex $a 1]] - [llength [lindex $b 1]] }
  }} } [lmap key [dict keys $squares] { list $key [dict get $squares $key] }]]
  set index 0
  foreach entry $order {
    set loads [lindex $entry 1]
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr { $x / [llength $loads] }]
    set y [expr { $y / [llength $loads] }]
    if { $index == 0 } {
      $gate setLocation $x $y
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
      foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if { [$iterm isInputSignal] && $net ne "NULL" } {
          [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      [$copy findITerm GCLK] connect $net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr index
  }
}
puts "Clock gates split by location: $copies copies added"
