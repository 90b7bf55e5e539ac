# SESSION
# The slow corner with the flow's layer RC and the tree's clock wire figure, as the flow estimates them.
define_corners slow
read_liberty -corner slow $::env(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(SRAM_LIB)
read_db $::env(CLOCK_NETS_ODB)
read_sdc $::env(CLOCK_NETS_SDC)
set ::env(PLATFORM_DIR) $::env(KIT)
source $::env(PROJECT_ROOT)/flow/scripts/set_rc.tcl
set_wire_rc -clock -corner slow -resistance 1.0e-3 -capacitance 2.15e-4
set_propagated_clock [all_clocks]
if {$::env(CLOCK_NETS_PARASITICS) eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# CLOCK NETS
# Every net of the clock type, and every net that a clock gate drives, with its load at the slow corner.
set block [ord::get_db_block]
set out [open $::env(CLOCK_NETS_OUT) w]
puts $out "# net driver_cell sinks load_ff"
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { continue }
  set master [[[$driver getInst] getMaster] getName]
  if {[$net getSigType] ne "CLOCK" && $master ne $::env(CLOCK_GATE_CELL)} { continue }
  set sta_net [get_nets -quiet [string map {\\ ""} [$net getName]]]
  if {[llength $sta_net] != 1} {
    error "clock_nets: no timing net for [$net getName]"
  }
  set load [expr {([sta::Net_pin_capacitance $sta_net [sta::cmd_scene] max] + \
    [sta::Net_wire_capacitance $sta_net [sta::cmd_scene] max]) * 1e15}]
  set sinks [expr {[llength [$net getITerms]] - 1}]
  puts $out [format "%s %s %d %.1f" [$net getName] $master $sinks $load]
}
close $out
