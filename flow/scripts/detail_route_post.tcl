# ANTENNA MARGIN
# The router's antenna check starts at the first routing layer and leaves out the Metal1 of each gate's own pin,
# which the kit's deck adds to the cumulative ratio. In this library that pin ratio reaches 7.5 (sg13g2_sighold)
# against the limit of 200, and the scan flop's D pin adds 0.95, which left one Metal3 net at 200.4 in the deck
# while the router read 199.5. The routed nets are therefore repaired again to 95% of each ratio, and routed
# again after each round that placed diodes.
set antenna_rounds 0
while {$antenna_rounds < 3 && [repair_antennas -ratio_margin 5]} {
  detailed_route {*}$::all_args
  incr antenna_rounds
}
