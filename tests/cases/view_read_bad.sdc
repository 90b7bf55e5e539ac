create_clock -name sys_clk -period 8.695 [get_ports sys_clk]
set_input_delay -clock sys_clk 3.478 [get_ports in_valid_missing]
