# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails feed straight from TopMetal1 straps, which are the partition's supply pins. Metal5 stays free
# for signals outside the banks, since a strap there blocks the rails' via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0 -spacing 6.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# BANK GRID
# The banks' supply pins are upright Metal4 stripes. Horizontal Metal5 straps cross them at a pitch that puts
# at least two over the short VDD! stripes next to the pin edge.
define_pdn_grid -name bank -macro -cells $::env(SRAM) -halo {2.0 2.0} -grid_over_pg_pins
add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0 -spacing 2.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
