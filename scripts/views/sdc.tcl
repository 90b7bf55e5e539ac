# The mode's SDC as handed off: the committed file with each port budget's reference register written in. The
# committed file finds the register nearest the mean clock arrival with sign-off's helper, which an integrator
# does not have. It is read here on the final layout at the slow corner, and the copy names the register that
# the helper chose. VIEW_SDC is the committed file, read from the project's root.
read_db $::env(VIEW_ODB)
foreach file $::env(VIEW_LIBS) {
  read_liberty $file
}
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# RESOLVED COPY
set source [open $::env(VIEW_SDC)]
set lines [split [read $source] \n]
close $source
set copy {}
set resolved 0
foreach line $lines {
  if {[regexp {^source .*sdc\.tcl\]\]$} $line]} {
    continue
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
    set words [set ::$name]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
      puts "VIEW_SDC FAIL: $name has no reference register ($words)"
      exit 1
    }
    set pin [string map {[ \\[ ] \\]} [get_full_name [lindex $words 3]]]
    lappend copy "# Register nearest the mean $clock arrival on the final layout, slow corner"
    lappend copy "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    incr resolved
    continue
  }
  lappend copy $line
}
if {$resolved == 0} {
  puts "VIEW_SDC FAIL: no port budget found in $::env(VIEW_SDC)"
  exit 1
}
set target [open $::env(VIEW_OUT) w]
puts -nonewline $target [join $copy \n]
close $target
puts "VIEW_SDC $::env(VIEW_OUT): $resolved reference registers"
