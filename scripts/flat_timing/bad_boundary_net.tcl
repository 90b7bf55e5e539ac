# BOUNDARY NET
set net [[get_pins u_chan0/out_a_valid] net]
set driver ""
set loads {}
set pins [$net connected_pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {![$pin is_leaf]} {
    continue
  }
  if {[$pin is_driver]} {
    set driver $pin
  } elseif {![string match u_chan0/* [get_full_name $pin]]} {
    lappend loads $pin
  }
}
$pins finish
if {$driver eq "" || ![llength $loads]} {
  error "bad input: no driver or outside load on u_chan0/out_a_valid"
}

# A broken repeater chain: 9 ns on the wire from the partition's output into the top
set_assigned_delay -net -from $driver -to $loads 9.0
puts "FLAT bad input: 9 ns from [get_full_name $driver] to [llength $loads] loads"
