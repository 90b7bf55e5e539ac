read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# CUT CHAIN
# The register given as SCAN_CUT is taken out of its chain: the register after it is fed from the net that fed
# it, so that chain loses one bit of depth.
if {[info exists ::env(SCAN_CUT)] && $::env(SCAN_CUT) ne ""} {
  lassign [split $::env(SCAN_CUT) " "] skipped next
  set skipped_inst [$block findInst $skipped]
  set next_inst [$block findInst $next]
  if {$skipped_inst eq "NULL" || $next_inst eq "NULL"} {
    error "scan shift: registers $skipped and $next not found"
  }
  set feed [[$skipped_inst findITerm SCD] getNet]
  set scan_data [$next_inst findITerm SCD]
  if {[[$skipped_inst findITerm Q] getNet] ne [$scan_data getNet]} {
    error "scan shift: $next does not follow $skipped"
  }
  $scan_data disconnect
  $scan_data connect $feed
  puts "Scan shift: $skipped cut out of its chain"
}

write_verilog $::env(SCAN_NETLIST)

# BLACK BOXES
# Macros (the SRAM, and the partitions at the top) get empty modules with their signal pins, so that the
# netlist compiles. None of their pins is on a chain of this level.
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set masters [$master getName] $master
  }
}

set file [open $::env(SCAN_BLACKBOXES) w]
dict for {name master} $masters {
  set ports {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set index ""
    regexp {^(.*)\[([0-9]+)\]$} $pin -> pin index
    set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
    if {![dict exists $ports $pin]} {
      dict set ports $pin [list $direction {}]
    }
    if {$index ne ""} {
      dict set ports $pin [list $direction [concat [lindex [dict get $ports $pin] 1] $index]]
    }
  }
  puts $file "module $name ([join [dict keys $ports] {, }]);"
  dict for {pin entry} $ports {
    lassign $entry direction indices
    if {[llength $indices]} {
      set indices [lsort -integer $indices]
      puts $file "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $pin;"
    } else {
      puts $file "  $direction $pin;"
    }
  }
  puts $file "endmodule"
}
close $file
puts "Scan shift: [dict size $masters] macro masters as black boxes"
