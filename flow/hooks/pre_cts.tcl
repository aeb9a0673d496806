# Clock tree preparation

# Estimate clock wires on Metal4, where the router puts them
# The trunks run on Metal4 and Metal5, so the platform's clock wire, which
# is close to Metal2, would make the builder pad every branch for a delay
# that the routed tree does not have.
set_wire_rc -clock -layer Metal4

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
