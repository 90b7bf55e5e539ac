[tasks]
prove
bad

[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_slang ldm_region.sv
bad: read_verilog -formal -DSTEP_NEVER_LOADED step_reset_miter.v
prove: read_verilog -formal step_reset_miter.v
prep -top step_reset_miter

[files]
../../../rtl/ldm_region.sv
step_reset_miter.v
