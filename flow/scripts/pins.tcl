# Ports of the design in bit order, for every pattern in turn.
proc ::ldm_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Pins spread evenly between two points of an edge, each on a routing track.
proc ::ldm_edge_pins {names edge from to} {
  set count [llength $names]
  set step [expr {($to - $from) / max($count, 1)}]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    if {$edge in {north south}} {
      set x [expr {round($along / 0.48) * 0.48}]
      set y [expr {$edge eq "north" ? [$die yMax] / double($dbu) : 0.0}]
      place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.24 0.8} -force_to_die_boundary
    } else {
      set y [expr {round($along / 0.42) * 0.42}]
      set x [expr {$edge eq "east" ? [$die xMax] / double($dbu) : 0.0}]
      place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.8 0.24} -force_to_die_boundary
    }
    incr index
  }
}
