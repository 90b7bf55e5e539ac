# Views that the layout alone gives: extraction, netlists and the LEF abstract. VIEW_ODB is the final database,
# VIEW_OUT the folder and VIEW_NAME the level.
read_db $::env(VIEW_ODB)
set out $::env(VIEW_OUT)/$::env(VIEW_NAME)

# EXTRACTION
# The kit ships one set of rules. The nominal extraction is written here, and the Makefile scales its
# capacitance for the RC corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef ${out}_nominal.spef

# NETLISTS
# Fill, taps and antenna diodes have no timing model and no signal pin, so the logical netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
puts "Physical-only cells: [lsort $physical]"
write_verilog -remove_cells $physical ${out}.v
write_verilog -include_pwr_gnd ${out}_physical.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers ${out}.lef
