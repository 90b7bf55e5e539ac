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

# REGISTER CLOCK LEVEL
# The top balances its registers to the level that the partition's tree builds to, the mean arrival at its
# registers from each clock pin. The view's latest register would let one late group inside the partition move
# the whole top. The banks are clocked early on purpose and are left out. Each source is timed alone, because
# with both clocks defined an arrival counts from an edge of their common period. The measuring clock has a
# period of 1 us, so that registers behind an inverted clock stand apart at 500 ns and are left out. Every clock
# gate is held open and the mux passes the measured source, so that no enable's data arrival counts as a clock
# arrival.
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*lgcp_*"] -filter "lib_pin_name == GATE"]
set level [open $::env(OUT)/ldm_channel_$::env(CORNER).clock w]
foreach source {sys smp} {
  delete_clock [all_clocks]
  create_clock -name ${source}_clk -period 1000 [get_ports ${source}_clk]
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
  set closed [expr {$source eq "sys" ? "smp" : "sys"}]
  set_case_analysis 1 $gate_pins
  set_case_analysis 1 [get_pins u_clk_mux.u_${source}_gate.u_and/B]
  set_case_analysis 0 [get_pins u_clk_mux.u_${closed}_gate.u_and/B]
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks ${source}_clk] -edge_triggered -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {![$master isBlock]} {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival < 500} {
        lappend arrivals $arrival
      }
    }
  }
  unset_case_analysis [get_pins "u_clk_mux.u_sys_gate.u_and/B u_clk_mux.u_smp_gate.u_and/B"]
  if {[llength $arrivals] < 1000} {
    error "only [llength $arrivals] registers clocked from ${source}_clk"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $level [format "%s_clk mean %.4f earliest %.4f latest %.4f registers %d" $source $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}
close $level
