# CLOCK DRIVER OF IN_READY
set clock_pin [get_pins u_chan2/in_ready*/CLK]
if {[llength $clock_pin] != 1} {
  error "bad input: no single in_ready register in u_chan2"
}
set driver ""
set pins [[$clock_pin net] connected_pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {[$pin is_leaf] && [$pin is_driver]} {
    set driver $pin
  }
}
$pins finish

set input ""
set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
foreach pin $inputs {
  if {[llength $inputs] == 1 || [get_property $pin lib_pin_name] eq "CLK"} {
    set input $pin
  }
}
if {$input eq ""} {
  error "bad input: no clock input on the driver of [get_full_name $clock_pin]"
}

# A weak leaf driver: 1.6 ns through the cell that clocks in_ready
set_assigned_delay -cell -from $input -to $driver 1.6
puts "FLAT bad input: 1.6 ns from [get_full_name $input] to [get_full_name $driver]"
