yosys -import

set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "."}]
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "page_pool_sketch"}]

read_slang $top.sv
synth -top $top -flatten
dfflibmap -liberty $liberty
# the flow's speed script buffers high fanout, so that the slow-corner figure means something
abc -liberty $liberty -D 8695 -script $::env(FLOW_HOME)/scripts/abc_speed.script
opt_clean
tee -o $out/${top}_stat.txt stat -liberty $liberty
write_verilog -noattr $out/${top}.v
