# Rewrites a stage's stamp only when the content of its inputs changed: the values of the flow variables that
# the stage reads, every file that those values name, and the result of the stage before it.
#
#   tclsh stamp.tcl STAMP STAGE "OWN VARIABLES" "UPSTREAM FILES" "EXTRA FILES" ["LEFT OUT"]
#
# The flow's own make is asked for the values, so that they are read exactly as the stage will see them.
package require yaml

lassign $argv stamp stage own upstream extra left_out

# coreutils' sha256sum: the same digest as tcllib's, which in plain Tcl takes about a minute for a database.
proc digest {file} {
  return [lindex [exec sha256sum -- $file] 0]
}

# VARIABLES OF THE STAGE
# A flow variable belongs to the stages that its documentation names. One without stages counts for all.
set names $own
set known [yaml::yaml2dict -file $::env(FLOW_HOME)/scripts/variables.yaml]
dict for {name entry} $known {
  set stages [expr {[dict exists $entry stages] ? [dict get $entry stages] : {}}]
  if {$stages eq {} || $stage in $stages || "All stages" in $stages} {
    lappend names $name
  }
}
# The thread count changes no result.
set names [lsort -unique $names]
foreach name [concat NUM_CORES $left_out] {
  set names [lsearch -all -inline -not -exact $names $name]
}

set goals [lmap name $names { string cat print- $name }]
set printed [exec -ignorestderr sh -c "$::env(ORFS_MAKE) --no-print-directory [join $goals]"]

# DIGEST
set lines {}
foreach line [split $printed \n] {
  if {![regexp {^([A-Za-z0-9_]+): (.*)$} $line -> name value]} {
    continue
  }
  lappend lines "$name=$value"
  foreach word $value {
    if {[file isfile $word]} {
      lappend lines "$word [digest $word]"
    }
  }
}
foreach file [concat $upstream $extra] {
  if {![file isfile $file]} {
    error "stamp: $file does not exist"
  }
  lappend lines "$file [digest $file]"
}
# Paths count from the project's folder, so that a build folder copied to another checkout is reused.
set text [string map [list "[pwd]/" ""] "[join $lines \n]\n"]

set old ""
if {[file exists $stamp]} {
  set channel [open $stamp r]
  set old [read $channel]
  close $channel
}
if {$old ne $text} {
  file mkdir [file dirname $stamp]
  set channel [open $stamp w]
  puts -nonewline $channel $text
  close $channel
  puts "stamp: inputs of $stage changed"
}
