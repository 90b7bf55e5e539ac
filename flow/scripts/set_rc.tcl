# LAYER RC BY CORNER
# The platform's layer and wire values, with their capacitance scaled for each corner of the flow. Sign-off
# extracts with the kit's rules and times the slow corner at 1.12 and the fast one at 0.88 times the nominal
# capacitance. Placement estimates from the platform's values read 5% under the nominal extraction over all
# signal nets of run r15, so the slow corner takes 1.18 here. The fast corner keeps 0.88, which leaves hold
# repair on the short side. A session that defines only one of the corners (the ECO's) sets only that one.
set rc_scale {slow 1.18 fast 0.88}

set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $channel] \n]
close $channel

set rc_corners 0
foreach {corner scale} $rc_scale {
  if {[sta::find_scene $corner] eq "NULL"} { continue }
  incr rc_corners
  foreach line $rc_lines {
    if {![regexp {^\s*set_(layer|wire)_rc\s} $line]} { continue }
    set words [regexp -all -inline {\S+} $line]
    set index [lsearch -exact $words -capacitance]
    if {$index >= 0} {
      incr index
      lset words $index [expr {[lindex $words $index] * $scale}]
    }
    {*}$words -corner $corner
  }
}
if {$rc_corners == 0} {
  error "set_rc: none of the corners [dict keys $rc_scale] is defined"
}
