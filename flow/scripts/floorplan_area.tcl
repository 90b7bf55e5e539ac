# Cell area as it will stand after the floorplan: ABC's buffers are removed there and every register becomes
# its scan twin. Macros and hardened blocks are counted apart.
proc ::ldm_design_area {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set scan_map {}
  foreach pair $::env(SCAN_FLOP_MAP) {
    lassign [split $pair :] plain scan
    dict set scan_map $plain [$db findMaster $scan]
  }

  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [$master getWidth] * [$master getHeight] / $um2}]
      continue
    }
    if {[string match sg13g2_buf_* [$master getName]]} {
      continue
    }
    if {[dict exists $scan_map [$master getName]]} {
      set master [dict get $scan_map [$master getName]]
    }
    set cells [expr {$cells + [$master getWidth] * [$master getHeight] / $um2}]
    incr count
  }
  return [list $count $cells $macros]
}

# A length rounded up to a whole number of steps.
proc ::ldm_round_up {length step} {
  return [expr {ceil($length / $step - 1e-9) * $step}]
}
