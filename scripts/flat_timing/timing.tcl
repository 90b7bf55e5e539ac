source [file join [file dirname [info script]] load.tcl]
set out $::env(FLAT_OUT)

# SLACK
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  puts [format "SLACK %s %.3f %.3f" $check [expr {$worst * 1e9}] [expr {$total * 1e9}]]
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 > $out/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 > $out/hold_endpoints.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/setup_worst.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/hold_worst.rpt

# CROSSING POINTS
# A path crosses a partition boundary where it passes a load pin of a boundary net on the far side, inside
# the partition for an input port and outside it for an output port. Clock pins are left out, since the clock
# report covers the tree.
set crossings {}
foreach partition $partitions {
  set count 0
  foreach port_pin [get_pins $partition/*] {
    set net [$port_pin net]
    if {$net eq "NULL"} {
      continue
    }
    set inbound [expr {[get_property $port_pin direction] eq "input"}]
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_leaf] || ![$pin is_load] || [sta::is_clock $pin]} {
        continue
      }
      set inside [string match $partition/* [get_full_name $pin]]
      if {$inside == $inbound} {
        lappend crossings [list $pin $partition]
        incr count
      }
    }
    $pins finish
  }
  puts "CROSSING_POINTS $partition $count"
}

# WORST CROSSING PATHS
# Each crossing point's slack is that of the worst path through it. The worst points are traced to give the
# whole path, one per start and end.
foreach {check side} {setup max hold min} {
  set ranked {}
  foreach crossing $crossings {
    lassign $crossing pin partition
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack]} {
      lappend ranked [list $slack $pin $partition]
    }
  }
  if {![llength $ranked]} {
    error "flat timing: no constrained $check path crosses a partition boundary"
  }
  set shown {}
  set traced 0
  foreach entry [lsort -real -index 0 $ranked] {
    lassign $entry slack pin partition
    if {[dict size $shown] == 10 || $traced == 40} {
      break
    }
    incr traced
    set path [lindex [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      error "flat timing: no $check path through crossing point [get_full_name $pin]"
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {[dict exists $shown "$start $end"]} {
      continue
    }
    dict set shown "$start $end" 1
    puts [format "CROSSING %s %.3f %s %s %s" $check [expr {[get_property $path slack]}] $partition $start $end]
    if {[dict size $shown] <= 3} {
      report_checks -through $pin -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
        >> $out/${check}_crossing.rpt
    }
  }
}

puts "FLAT_SESSION DONE"
