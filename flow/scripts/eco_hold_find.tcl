set level $::env(ECO_LEVEL)
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)

# LIBRARIES
# One corner a session, as sign-off times it. With several corners loaded, a generated clock's latency mixes
# them and the partition views' clock-to-output comes from the slow one. Only the top reads those views.
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C typ}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast}
}
lassign [dict get $views $corner] cells sram block
read_liberty $::env(KIT)/lib/$cells.lib
read_liberty $::env(SRAM_LIB_DIR)/$::env(SRAM)_$sram.lib
if {$level eq "passaic_ldm"} {
  read_liberty $::env(BLOCK_DIR)/ldm_channel_$block.lib
}
read_db $::env(ECO_ODB)

# CONSTRAINTS
# The sign-off SDC of the mode, read from the project's root because it sources its helpers from there. The
# clocks are propagated and sign-off's own extraction of this corner is read after it, as in sign-off, so that
# the slow corner carries its maximum RC.
set ::clock_tree_built 1
cd $::env(PROJECT_ROOT)
read_sdc constraints/${level}_$mode.sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(ECO_RC)/parasitics/[string map {sg13g2_stdcell_ {}} $cells].spef

# HOLD VIOLATORS
# Every endpoint below the margin, with the delay it needs at this corner. An endpoint that is checked against
# several clocks keeps its worst slack.
set margin $::env(ECO_HOLD_MARGIN)
set worst [dict create]
foreach end [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
    dict set worst $pin [list $slack [$end check_role] [get_full_name [get_property $end startpoint]]]
  }
}

# SETUP AT EVERY ENDPOINT
# Only at the slow corner, where setup binds. The ECO takes the least of the modes for each endpoint.
set setup [dict create]
if {$corner eq "slow"} {
  foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $setup $pin] || $slack < [dict get $setup $pin]} { dict set setup $pin $slack }
  }
  set out [open $::env(ECO_OUT)/setup_$mode.txt w]
  puts $out "# endpoint setup_slack_ns (mode $mode, slow corner)"
  dict for {pin slack} $setup { puts $out [format "%s %.4f" $pin $slack] }
  close $out
}

# SETUP SIZING
# Unit drivers on long routed nets bind setup at the slow corner (a nand2_1 on 138 fF took 1.0 ns in run r15),
# where the repair ahead of routing saw shorter nets. On the worst path to each failing endpoint in full mode,
# every cell slower than 0.35 ns is listed for the next drive strength of its kind.
if {$corner eq "slow" && $mode eq "full"} {
  set sizing [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set input_arrival ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [get_property $pin direction] ne "output"} {
        set input_arrival $arrival
        continue
      }
      set name [get_full_name $cell]
      set reference [get_property $cell ref_name]
      if {$input_arrival eq "" || [dict exists $sizing $name]} { continue }
      if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $reference -> kind strength]} { continue }
      if {[string match sg13g2_dly* $reference] || [string match *lgcp* $reference]} { continue }
      if {$arrival - $input_arrival < 0.35} { continue }
      foreach stronger {2 4 8 16} {
        if {$stronger <= $strength} { continue }
        if {[get_lib_cells -quiet */${kind}_$stronger] ne ""} {
          dict set sizing $name [list ${kind}_$stronger [expr {$arrival - $input_arrival}]]
          break
        }
      }
    }
  }
  set out [open $::env(ECO_OUT)/sizing_$mode.txt w]
  puts $out "# instance new_cell delay_ns (mode $mode, slow corner)"
  dict for {name entry} $sizing { puts $out [format "%s %s %.3f" $name {*}$entry] }
  close $out
  puts "ECO_SETUP_FIND $mode $corner sizing [dict size $sizing] cells"
}

# LIST
set out [open $::env(ECO_OUT)/hold_${mode}_$corner.txt w]
puts $out "# endpoint hold_slack_ns needed_ns setup_slack_slow_ns check startpoint (mode $mode, corner $corner, margin $margin)"
foreach row [lsort -real -index 1 [lmap {pin value} $worst { list $pin {*}$value }]] {
  lassign $row pin slack role start
  set available [expr {[dict exists $setup $pin] ? [format %.4f [dict get $setup $pin]] : "-"}]
  puts $out [format "%s %.4f %.4f %s %s %s" $pin $slack [expr {$margin - $slack}] $available [string map {" " _} $role] $start]
}
close $out

set violators [llength [lmap {pin value} $worst { if {[lindex $value 0] >= 0} continue; set pin }]]
puts [format "ECO_HOLD_FIND %s %s setup %s hold %s violators %d listed %d" $mode $corner \
  [sta::format_time [sta::worst_slack_cmd max] 4] [sta::format_time [sta::worst_slack_cmd min] 4] $violators [dict size $worst]]
