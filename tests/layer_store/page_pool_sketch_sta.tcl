set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "."}]
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "page_pool_sketch"}]

read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $out/$top.v
link_design $top

# core_clk at 115 MHz, with the setup uncertainty of the partition's SDC
create_clock -name core_clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]

# Every input comes from a flop of the scheduler in the store, so it is
# given a flop's drive and clock-to-output delay.
set data_inputs [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_input_delay 0.5 -clock core_clk $data_inputs
set_driving_cell -lib_cell sg13g2_dfrbpq_1 -pin Q $data_inputs
set_output_delay 0 -clock core_clk [all_outputs]
set_load 0.005 [all_outputs]

report_checks -path_delay max -fields {fanout} -digits 3
report_wns
