# CLOCK NET RULES
# The antenna repair stopped with GRT-0183 (heap underflow) on a top-level clock net that carried the tree's
# non-default rule. Clock nets are routed with the default width and spacing instead.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
