# NET NAMES
# A net that has the name of a cell makes a Verilog netlist that no reader accepts (Yosys: "Cannot add cell
# ... a signal with the same name was already created"). Such nets are renamed on the finished database, and the
# netlist and extraction are written again. The clock tree hooks and the scan port buffers now leave names
# alone, so only a database built before that needs this step.
foreach variable {REPORTS_DIR RESULTS_DIR LOG_DIR OBJECTS_DIR} {
  set ::env($variable) [file dirname $::env(ODB)]
}
source $::env(SCRIPTS_DIR)/util.tcl
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# A net with a port's name that the port is not on reads as a second driver of the port.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {[$block findInst $name] ne "NULL" || ($port ne "NULL" && [$port getNet] ne $net)} {
    $net rename "[string map {[ _ ] ""} $name]_net"
    incr renamed
  }
}
puts "Net names: $renamed nets renamed"

set results [file dirname $::env(ODB)]
write_db $::env(ODB)
write_def $results/6_final.def
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
