# Timing model of one level at one corner. Every corner has a session of its own, since with several corners
# loaded each model gets the slow corner's clock-to-output.
read_db $::env(VIEW_ODB)
foreach file $::env(VIEW_LIBS) {
  read_liberty $file
}
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name $::env(VIEW_NAME)_$::env(VIEW_CORNER) -cell_name $::env(VIEW_NAME) \
  $::env(VIEW_OUT)/$::env(VIEW_NAME)_$::env(VIEW_CORNER).lib
