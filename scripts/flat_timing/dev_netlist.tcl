read_db $::env(DEV_ODB)
foreach lib $::env(DEV_LIBS) {
  read_liberty $lib
}

# Cells without a signal pin (taps, fillers) have no timing view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "Development netlist: [llength $physical] cells without signal pins left out ([lsort $physical])"
write_verilog -remove_cells $physical $::env(DEV_NETLIST)

# Placement estimates stand in for the extracted parasitics.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $::env(DEV_SPEF)
