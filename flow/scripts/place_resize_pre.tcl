# TEST MODE NET
# test_mode is held by case analysis in the flow's SDC, which left its net to the clock gates' test enables
# unbuffered (40 ns of slew at the top in run r10). The case is lifted for the placement's repair and set again
# after it. The kit's fanout limit of 8 is given as in the later repairs.
unset_case_analysis [get_ports test_mode]
set_max_fanout 8 [current_design]
