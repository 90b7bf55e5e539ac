# TIMING VIEW CLOCKS
# The block's timing model serves both functional modes, so both source clocks reach the registers through the
# muxes, and the model has arcs against both clock pins. The chip's SDC picks those of its mode. The clock pins
# get no driving cell, which the timing model would count into every arc.
create_clock -name sys_clk -period 8.695 [get_ports sys_clk]
create_clock -name smp_clk -period 30.761 [get_ports smp_clk]

# Functional mode: the entry and test muxes pass the functional clocks, and no chain shifts.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
