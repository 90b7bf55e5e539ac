set block [ord::get_db_block]

# CLOCK WIRES
# The router puts clock nets on Metal3 to Metal5, at about 1 ohm a micron against the platform's 2.5. With the
# platform's figure the balance after the tree padded the short branches against long wires that routed faster,
# and the registers spread over 0.628 ns after routing where the tree's estimate gave 0.395 ns (run r15).
# The capacitance is that of the routed clock nets in run r18's extraction, 0.192 fF a micron over its 1,348
# clock nets longer than 50 um, scaled to each corner as sign-off does.
set_wire_rc -clock -corner slow -resistance 1.0e-3 -capacitance 2.15e-4
set_wire_rc -clock -corner fast -resistance 1.0e-3 -capacitance 1.69e-4

# CLOCK MUX
# The gates, the OR and the test mux drive the whole tree, so each gets the two-times drive of its function.
set stronger {
  u_clk_mux.u_sys_gate.u_and sg13g2_and2_2
  u_clk_mux.u_smp_gate.u_and sg13g2_and2_2
  u_clk_mux.u_clk_or.u_or2   sg13g2_or2_2
  u_clk_mux.u_test_mux.u_mux2 sg13g2_mux2_2
}
foreach {name master} $stronger {
  set inst [$block findInst $name]
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# A strong buffer beside the test mux drives the wire to the root of the tree, which the builder places at the
# centre of the sinks, about 1.2 mm away.
set mux [$block findInst u_clk_mux.u_test_mux.u_mux2]
set mux_net [[$mux findITerm X] getNet]
set root_net [odb::dbNet_create $block core_clk_root]
$root_net setSigType CLOCK
foreach iterm [$mux_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] u_clk_mux.root_buffer]
$root_buffer setLocation {*}[$mux getLocation]
$root_buffer setPlacementStatus PLACED
[$root_buffer findITerm A] connect $mux_net
[$root_buffer findITerm X] connect $root_net
detailed_placement

# Placement leaves the mux beside the clock pins. The tree builder moves the test mux to the centre of its
# sinks, which puts about 1.2 mm of wire behind the OR, so every mux cell is fixed until the tree is built.
set ::mux_cells {}
foreach inst [$block getInsts] {
  if {[string match "u_clk_mux.*" [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend ::mux_cells $inst
  }
}

# BANK CLOCKS
# The banks leave the register tree. Built with it, they come last behind delay buffers that balance them
# against the clock gates. They are hung on an earlier tap once the tree stands.
set ::bank_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM)} { continue }
  set pin [$inst findITerm A_CLK]
  lappend ::bank_clock_pins $pin
  $pin disconnect
}

# GATE-OPEN FLAGS
# Each flag is clocked through an inverter and a test mux of its own. Left on the source net, that mux makes the
# flag a gated tree below the source, and the builder's latency balance then put nine or ten buf_16 (about 1 ns)
# ahead of each gate of the clock mux to match it (run r16). The flag clock pins leave the source nets here and
# join the side's synchronizers once the tree stands.
set ::flag_clock_pins {}
foreach source {sys smp} {
  foreach iterm [[[$block findBTerm ${source}_clk] getNet] getITerms] {
    if {[string match "u_clk_mux.u_${source}_flag_*" [[$iterm getInst] getName]]} {
      dict lappend ::flag_clock_pins $source $iterm
    }
  }
}
foreach source {sys smp} {
  set flag_mux [$block findInst u_clk_mux.u_${source}_flag_mux.u_mux2]
  if {$flag_mux ne "NULL" && ![dict exists $::flag_clock_pins $source]} {
    error "the ${source}_clk flag's clock pins are not on the ${source}_clk net"
  }
}
dict for {source pins} $::flag_clock_pins {
  foreach iterm $pins { $iterm disconnect }
}
puts "Clock tree: [llength $::mux_cells] mux cells fixed, [llength $::bank_clock_pins] bank clocks and\
  [llength [concat {*}[dict values $::flag_clock_pins]]] flag clock pins taken off"
