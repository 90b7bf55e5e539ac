set period 8.695
set smp_period 30.761

# CLOCKS
create_clock -name sys_clk -period $period [get_ports sys_clk]
create_clock -name smp_clk -period $smp_period [get_ports smp_clk]

# The top's mux output runs from sys_clk in full-seg. Only combinational arcs are followed, so the latency does
# not pass through the gate latches.
create_generated_clock -name core_clk -combinational -source [get_ports sys_clk] -master_clock sys_clk \
  [get_pins u_clk_mux.u_test_mux.u_mux2/X]

set_clock_uncertainty -setup 0.261 [get_clocks {sys_clk core_clk}]
set_clock_uncertainty -setup 0.923 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.050 [all_clocks]

# MODE
# Functional mode: test_mode low makes the entry and test muxes pass the functional clocks, and bypasses no
# reset synchronizer.
set_case_analysis 0 [get_ports test_mode]

# No chain shifts in a functional mode. The flow leaves scan_en free, so that the shift paths get hold repair.
if {![info exists ::env(LDM_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift setup is timed in its own mode at 40 ns. At this period the scan enable would only bind the repair
  # to falling-edge flops that never shift here, so the flow keeps it for hold alone.
  set_false_path -setup -from [get_ports scan_en]
}

# The smp_clk gate is closed in full-seg. Its clock arc is cut, so that smp_clk does not reach core_clk, while
# the gate's enable flops and latch stay timed against smp_clk.
set_disable_timing -from A -to X [get_cells u_clk_mux.u_smp_gate.u_and]

# The OR joins the two gated clocks, which the switch never opens at once. It gets no inferred gating check,
# which would time one source's gate against the other, unrelated clock. Each gate's enable stays checked at its
# own AND gate.
set_disable_inferred_clock_gating [get_cells u_clk_mux.u_clk_or.u_or2]

# PARTITIONS
# The partitions' views carry arcs against both clock pins, since their muxes run from either source. In
# full-seg they run from sys_clk, so smp_clk is stopped at their smp_clk pins: their port arcs against smp_clk belong
# to the other mode, and their smp_clk side is signed off with the partition.
set_sense -type clock -stop_propagation -clocks [get_clocks smp_clk] [get_pins {u_chan0/smp_clk u_chan1/smp_clk u_chan2/smp_clk u_chan3/smp_clk}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {sys_clk smp_clk scan_clk}]
set_load 0.020 [all_outputs]

# The kit's SRAM Liberty gives A_DOUT an unusable limit (6.4e-14 pF), so those pins are held to the design's
# limit. 0.3 pF is the limit of the kit's unit-drive cells, and tightens only the stronger ones.
set_max_capacitance 0.3 [current_design]

# TRANSITION LIMITS
# The kit's 2.5 ns lets a unit cell drive a long net unrepaired. Data nets are held to 1.5 ns and the clock tree
# to 1.0 ns, as derived in the design specification (Electrical limits). OpenSTA's slew check does not apply the
# clock-path limit (no pin of run r19 failed a trial value of 0.05 ns), so it holds clock pins to 1.5 ns alone,
# and the clock report measures the tree against 1.0 ns.
set_max_transition 1.5 [current_design]
set_max_transition -data_path 1.5 [all_clocks]
set_max_transition -clock_path 1.0 [all_clocks]

source [file normalize [file join [auto_execok signoff] .. .. sdc.tcl]]
set core [at_mean_arrival core_clk]
set smp [at_mean_arrival smp_clk]

# CARRIERS
set carrier_inputs [get_ports {ch*_in_i* ch*_in_q* ch*_in_csi* ch*_in_seg* ch*_in_sof ch*_in_cfg ch*_in_valid}]
set_input_delay {*}$core -max [expr {0.40 * $period}] $carrier_inputs
set_input_delay {*}$core -min 0 $carrier_inputs
set_output_delay {*}$core -max [expr {0.45 * $period}] [get_ports {ch*_in_ready ch*_err}]
set_output_delay {*}$core -min 0 [get_ports {ch*_in_ready ch*_err}]

# DECODER PORTS
set_input_delay {*}$core -max [expr {0.40 * $period}] [get_ports vd*_ready]
set_input_delay {*}$core -min 0 [get_ports vd*_ready]
set_output_delay {*}$core -max [expr {0.45 * $period}] [get_ports {vd*_data* vd*_erase* vd*_stream* vd*_sof vd*_valid}]
set_output_delay {*}$core -min 0 [get_ports {vd*_data* vd*_erase* vd*_stream* vd*_sof vd*_valid}]

# TEST
set_input_delay {*}$core -max [expr {0.40 * $period}] [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$core -max [expr {0.45 * $period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# The kit's scan flops check SCD against the clock with no condition on SCE, so the partition's view keeps a
# setup arc on each scan_in pin while scan_en is held low. Every scan_in pin of a partition feeds only the SCD
# pins of flops whose SCE comes from scan_en (make scan-ports), so the arc is cut for setup. Hold stays checked.
set_false_path -setup -from [get_ports scan_in*] -to [get_pins {u_chan0/scan_in* u_chan1/scan_in* u_chan2/scan_in* u_chan3/scan_in*}]

# CLOCK HANDSHAKE
set_output_delay {*}$smp -max [expr {0.45 * $smp_period}] [get_ports {sys_clk_req nbr_clk_sel}]
set_output_delay {*}$smp -min 0 [get_ports {sys_clk_req nbr_clk_sel}]

# Each neighbour reports its source from its own clock, and the sequencer synchronizes the report into
# smp_clk. It is bounded by one smp_clk period, and has no hold check.
set_max_delay $smp_period -ignore_clock_latency -from [get_ports nbr_clk_ack*] -to [get_clocks smp_clk]
set_false_path -hold -from [get_ports nbr_clk_ack*]

# RESET
# rst_n is asserted asynchronously and released through a synchronizer in each domain. Its release is bounded
# by the period of the domain, and removal is not checked.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks {sys_clk core_clk}]
set_max_delay $smp_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks smp_clk]
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# The mux enables, the sequencer's request and acknowledges, its port closure and the sys_clk detector cross
# between the source clocks and core_clk through two-stage synchronizers. Each crossing is bounded by one period
# of the capturing clock, and has no hold check. The detector's Gray count is bounded more tightly below.
set_max_delay $smp_period -ignore_clock_latency -from [get_clocks {sys_clk core_clk}] -to [get_clocks smp_clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks {sys_clk core_clk}]
set_false_path -hold -from [get_clocks {sys_clk core_clk}] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks {sys_clk core_clk}]

# SYS_CLK DETECTOR
# The four bits of the Gray count change at sys_clk rate and are sampled together in smp_clk. A sample holds a
# count that existed only while the bits arrive within one sys_clk period of each other, so their paths are
# bounded by the sys_clk period rather than by the capturing period. The bound ignores clock latency, and 1.6 ns
# of it is kept for the arrivals at the launching and the capturing registers (the block's skew limit of 0.8 ns
# in each of the two trees). The hold check stays cut with the rest of the crossing.
set_max_delay [expr {$period - 1.6}] -ignore_clock_latency -from [get_clocks sys_clk] \
  -to [get_pins u_clk_seq.g_count_sync*.u_sync.stage1*/D]
