# SESSION
foreach lib $::env(GROUP_LIBS) { read_liberty $lib }
read_db $::env(GROUP_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(GROUP_SPEF)] 1]
read_spef $::env(GROUP_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(GROUP_SDC)

# FAMILIES
# A register's family is its name without bit indices and the flop suffix that synthesis adds, and a pin's is its
# cell's, so that the bits of one register count as one group.
proc family {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] >= 0} {
    set name [file dirname $name]
  }
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {\$_[A-Z_]+$} $name {} name
  return $name
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
set groups [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set key "[family [get_property $path startpoint]] -> [family [get_property $path endpoint]]"
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count worst total
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
  } else {
    dict set groups $key [list 1 $slack $slack]
  }
}

set rows [lsort -real -index 2 [lmap {key value} $groups { list $key {*}$value }]]
puts [format "SETUP_GROUPS %d failing endpoints in %d groups" [llength $paths] [llength $rows]]
puts [format "%-9s %-10s %-10s %s" endpoints worst_ns tns_ns "start -> end"]
foreach row [lrange $rows 0 [expr {$::env(GROUP_COUNT) - 1}]] {
  lassign $row key count worst total
  puts [format "%-9d %-10.3f %-10.2f %s" $count $worst $total $key]
}
