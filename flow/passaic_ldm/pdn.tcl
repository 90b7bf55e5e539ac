# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top's cells take Metal1 rails fed from TopMetal1 straps. TopMetal2 straps run east-west over the whole
# block and are its supply pins. They stay 4 um wide, under the 5 um above which TM2.bR asks 5 um of space to
# every neighbour.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0 -spacing 6.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 50.0 -offset 15.0 -spacing 6.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# The partitions' supply pins are their TopMetal1 straps, which the TopMetal2 straps cross.
define_pdn_grid -name partitions -macro -cells ldm_channel -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
