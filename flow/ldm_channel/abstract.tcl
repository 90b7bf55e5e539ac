# PARTITION VIEWS
# One corner a session: with several corners loaded, every view gets the slow corner's clock-to-output.
read_db $::env(ODB)
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
}
lassign [dict get $views $::env(CORNER)] cells sram
read_liberty $::env(KIT)/lib/$cells.lib
read_liberty $::env(SRAM_LIB_DIR)/$sram.lib
source $::env(KIT)/setRC.tcl
read_sdc $::env(VIEW_SDC)

# A view of a layout with a tree counts the tree's latency. Before the tree the clocks stay ideal.
set block [ord::get_db_block]
set tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set tree 1
    break
  }
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
if {[file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ldm_channel_$::env(CORNER) -cell_name ldm_channel $::env(OUT)/ldm_channel_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/ldm_channel.lef
}
