# The fence has served once global placement has put the top's logic in the centre column. It is removed, so
# that the repeaters that repair adds from here on can stand next to their drivers.
set block [ord::get_db_block]
set group [$block findGroup centre_column]
foreach inst [$group getInsts] {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy [$block findRegion centre_column]
