# PIN PLACEMENT
# Each carrier pin stands on the north edge straight above the partition pin that it feeds, and chC_err beside
# them. Clocks, reset, test pins and the clock handshake sit mid-north on the centre column, the decoder ports on
# its south edge.
source $::env(FLOW_SCRIPTS)/pins.tcl
source $::env(LEVEL_DIR)/layout.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set master [[ord::get_db] findMaster ldm_channel]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set places [ldm_partition_places]

# NORTH: CARRIERS
foreach channel {0 1 2 3} {
  lassign [dict get $places u_chan$channel] origin_x origin_y orientation
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {![string match in_* $name] && $name ne "err"} {
      continue
    }
    set box [$mterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {$orientation eq "MY"} {
      set x [expr {$partition_width - $x}]
    }
    set x [expr {round(($origin_x + $x) / 0.48) * 0.48}]
    set port [expr {$name eq "err" ? "ch${channel}_err" : "ch${channel}_$name"}]
    place_pin -pin_name $port -layer Metal2 -location [list $x $die_height] -pin_size {0.24 0.8} -force_to_die_boundary
  }
}

# NORTH: CLOCKS, RESET AND TEST
lassign [dict get $places column] column_left column_right
set middle [expr {($column_left + $column_right) / 2.0}]
ldm_edge_pins {sys_clk smp_clk scan_clk} north [expr {$middle - 15.0}] [expr {$middle + 15.0}]
ldm_edge_pins [ldm_ports {rst_n test_mode scan_en sys_clk_req nbr_clk_sel nbr_clk_ack*}] north \
  [expr {$column_left + 10.0}] [expr {$middle - 20.0}]
ldm_edge_pins [ldm_ports {scan_in* scan_out*}] north [expr {$middle + 20.0}] [expr {$column_right - 10.0}]

# SOUTH: DECODER PORTS
ldm_edge_pins [ldm_ports {vd0_* vd1_* vd2_* vd3_* vd4_* vd5_*}] south [expr {$column_left + 10.0}] [expr {$column_right - 10.0}]
