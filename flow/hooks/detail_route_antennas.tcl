# Antenna repair on the detailed wires
#
# The global route shows no antenna fault, even against 70% of the limit,
# yet the detailed wires break the rule on about 150 nets, so diodes are
# added here, once the wires exist, and the changed nets routed again. The
# margin asks for diodes above 80% of the limit, so that wires rerouted round
# the new diodes stay within the rule. On the frozen RTL it made no
# difference (285 diodes in the first round with and without it). The loop
# stops with an error, not silently as the stock loop does, if faults
# remain after four rounds.

set rounds 0
while { [check_antennas] > 0 } {
  incr rounds
  if { $rounds > 4 } {
    error "detail_route_antennas: antenna faults remain after four rounds"
  }
  puts "detail_route_antennas: round $rounds"
  repair_antennas -ratio_margin 20
  detailed_route {*}$::all_args
}
puts "detail_route_antennas: clean after $rounds rounds of repair"
