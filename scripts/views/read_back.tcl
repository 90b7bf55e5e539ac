# One hand-off view read alone in a fresh session. read_back.sh fails on any warning or error after the marker.
if {$::env(READ_KIND) eq "liberty"} {
  puts "VIEW_READ start"
  read_liberty $::env(READ_FILE)
} else {
  foreach file $::env(READ_LIBS) {
    read_liberty $file
  }
  read_verilog $::env(READ_NETLIST)
  link_design $::env(READ_TOP)
  puts "VIEW_READ start"
  read_sdc $::env(READ_FILE)
}
puts "VIEW_READ end"
