# SCAN FLOPS
# Every register becomes its scan twin in place, keeping its name and nets. The scan enable goes to scan_en, and
# the scan data pins stay open until the chains are stitched after global placement. This runs before the
# power grid, since the kit's scan_replace fails once the grid exists.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set scan_map {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_map $plain [$db findMaster $scan]
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_map $name]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [dict get $scan_map $name] $inst_name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped registers swapped for scan twins"

# CLOCK GATES
# Synthesis tied the gates' test enable low. scan_en opens every gate while the chains shift. In capture the
# gates keep their functional enables, so that the block in test mode behaves as its RTL. With test_mode on the
# test enables (run r10) the top's gate-level capture run failed, since every gated register then loaded.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
    continue
  }
  set enable [$inst findITerm SCE]
  set tie [$enable getNet]
  $enable disconnect
  $enable connect $scan_enable
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
  incr gates
}
puts "Scan: $gates clock gates opened by scan_en"
