# BANKS
# The three banks stack on the west edge of the core. Bank 0 (MX) faces the north band with its pins, and
# banks 1 (R0) and 2 (MX) face each other across the middle band. They are never rotated, because only a
# horizontal Metal5 strap crosses their upright Metal4 supply pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set row 3.78

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM)} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 3} {
  error "expected three $::env(SRAM) banks, found [llength $banks]"
}

set bank_height [expr {[[[$block findInst [lindex $banks 0]] getMaster] getHeight] / double($dbu)}]
set north_band 200.34
set middle_band 170.10
set bank0_y [expr {$top - $north_band - $bank_height}]
set bank1_y [expr {$bank0_y - $bank_height}]
set bank2_y [expr {$bank1_y - $middle_band - $bank_height}]

place_macro -macro_name [lindex $banks 0] -location [list $left $bank0_y] -orientation MX
place_macro -macro_name [lindex $banks 1] -location [list $left $bank1_y] -orientation R0
place_macro -macro_name [lindex $banks 2] -location [list $left $bank2_y] -orientation MX
