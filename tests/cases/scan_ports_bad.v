// Partition netlist whose scan_in[1], scan_in[2] and scan_in[3] reach more than scan data pins under scan_en.
module ldm_channel (sys_clk, rst_n, test_mode, scan_en, scan_in, scan_out);
 input sys_clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire enable;
 wire data0;
 wire gated;

 sg13g2_buf_4 port_buffer_scan_en (.A(scan_en),
    .X(enable));
 sg13g2_buf_4 port_buffer_scan_in_0 (.A(scan_in[0]),
    .X(data0));
 sg13g2_sdfrbpq_1 \chain0_flop$_DFF_PN0_  (.CLK(sys_clk),
    .D(rst_n),
    .RESET_B(rst_n),
    .SCD(data0),
    .SCE(enable),
    .Q(scan_out[0]));
 sg13g2_sdfrbpq_1 \chain1_flop$_DFF_PN0_  (.CLK(sys_clk),
    .D(rst_n),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .SCE(test_mode),
    .Q(scan_out[1]));
 sg13g2_nand2_1 mixed (.A(scan_in[2]),
    .B(rst_n),
    .Y(gated));
 sg13g2_sdfrbpq_1 \chain2_flop$_DFF_PN0_  (.CLK(sys_clk),
    .D(gated),
    .RESET_B(rst_n),
    .SCD(scan_out[1]),
    .SCE(enable),
    .Q(scan_out[2]));
 sg13g2_sdfrbpq_1 \chain3_flop$_DFF_PN0_  (.CLK(sys_clk),
    .D(scan_in[3]),
    .RESET_B(rst_n),
    .SCD(scan_out[2]),
    .SCE(enable),
    .Q(scan_out[3]));
endmodule
