// A clock gate whose test enable is scan_en inverted
module spex (core_clk,
    data_in,
    reg_clk,
    scan_en,
    test_clk,
    test_mode,
    scan_in,
    scan_out);
 input core_clk;
 input data_in;
 input reg_clk;
 input scan_en;
 input test_clk;
 input test_mode;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire scan_en_n;
 wire test_mode_buffered;
 wire test_mode_n;
 wire core_clk_tree;
 wire reg_clk_tree;
 wire clknet_0_core;
 wire clknet_gated_1_core;
 wire clknet_inverted_1_core;
 wire clknet_leaf_0_core;
 wire clknet_leaf_1_core;
 wire clknet_leaf_0_reg;
 wire chain_0_1;
 wire chain_0_2;
 wire chain_0_3;
 wire chain_0_4;
 wire chain_0_5;
 wire scan_lockup_0_2_q;

 BUFx4_ASAP7_75t_R port_buffer_test_mode (.A(test_mode),
    .Y(test_mode_buffered));
 INVx2_ASAP7_75t_R test_mode_inverter (.A(test_mode_buffered),
    .Y(test_mode_n));
 OA222x2_ASAP7_75t_SL core_clock_mux (.A1(test_mode_n),
    .A2(test_clk),
    .B1(test_mode_buffered),
    .B2(core_clk),
    .C1(test_clk),
    .C2(core_clk),
    .Y(core_clk_tree));
 OA222x2_ASAP7_75t_SL reg_clock_mux (.A1(test_mode_n),
    .A2(test_clk),
    .B1(test_mode_buffered),
    .B2(reg_clk),
    .C1(test_clk),
    .C2(reg_clk),
    .Y(reg_clk_tree));
 BUFx4_ASAP7_75t_R clkbuf_0_core (.A(core_clk_tree),
    .Y(clknet_0_core));
 BUFx4_ASAP7_75t_R clkbuf_leaf_0_core (.A(clknet_0_core),
    .Y(clknet_leaf_0_core));
 INVx1_ASAP7_75t_R scan_en_inverter (.A(scan_en),
    .Y(scan_en_n));
 ICGx2_ASAP7_75t_R clock_gate_1_core (.CLK(clknet_0_core),
    .ENA(data_in),
    .SE(scan_en_n),
    .GCLK(clknet_gated_1_core));
 INVx4_ASAP7_75t_R clkinv_1_core (.A(clknet_gated_1_core),
    .Y(clknet_inverted_1_core));
 INVx4_ASAP7_75t_R clkinv_leaf_1_core (.A(clknet_inverted_1_core),
    .Y(clknet_leaf_1_core));
 BUFx4_ASAP7_75t_R clkbuf_leaf_0_reg (.A(reg_clk_tree),
    .Y(clknet_leaf_0_reg));
 SDFHx1_ASAP7_75t_R \u_core.a[0]$_DFF_P_  (.CLK(clknet_leaf_0_core),
    .QN(chain_0_1),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_core.a[1]$_DFF_P_  (.CLK(clknet_leaf_0_core),
    .QN(chain_0_2),
    .D(data_in),
    .SE(scan_en),
    .SI(chain_0_1));
 DLLx1_ASAP7_75t_R scan_lockup_0_2 (.CLK(clknet_leaf_0_core),
    .D(chain_0_2),
    .Q(scan_lockup_0_2_q));
 BUFx2_ASAP7_75t_R scan_buffer_0_2 (.A(scan_lockup_0_2_q),
    .Y(chain_0_3));
 SDFHx1_ASAP7_75t_R \u_csr.b[0]$_DFFE_PP_  (.CLK(clknet_leaf_0_reg),
    .QN(chain_0_4),
    .D(data_in),
    .SE(scan_en),
    .SI(chain_0_3));
 SDFHx1_ASAP7_75t_R \u_csr.b[1]$_DFFE_PP_  (.CLK(clknet_leaf_0_reg),
    .QN(chain_0_5),
    .D(data_in),
    .SE(scan_en),
    .SI(chain_0_4));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(chain_0_5),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_core.c[1]$_DFF_P_  (.CLK(clknet_leaf_1_core),
    .QN(scan_out[1]),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_core.c[2]$_DFF_P_  (.CLK(clknet_leaf_1_core),
    .QN(scan_out[2]),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \u_core.c[3]$_DFF_P_  (.CLK(clknet_leaf_1_core),
    .QN(scan_out[3]),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \u_core.c[4]$_DFF_P_  (.CLK(clknet_leaf_1_core),
    .QN(scan_out[4]),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R \u_core.c[5]$_DFF_P_  (.CLK(clknet_leaf_1_core),
    .QN(scan_out[5]),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R \u_core.c[6]$_DFF_P_  (.CLK(clknet_leaf_1_core),
    .QN(scan_out[6]),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R \u_core.c[7]$_DFF_P_  (.CLK(clknet_leaf_1_core),
    .QN(scan_out[7]),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R \u_core.c[8]$_DFF_P_  (.CLK(clknet_leaf_1_core),
    .QN(scan_out[8]),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_R \u_core.c[9]$_DFF_P_  (.CLK(clknet_leaf_1_core),
    .QN(scan_out[9]),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[9]));
 SDFHx1_ASAP7_75t_R \u_core.c[10]$_DFF_P_  (.CLK(clknet_leaf_1_core),
    .QN(scan_out[10]),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[10]));
 SDFHx1_ASAP7_75t_R \u_core.c[11]$_DFF_P_  (.CLK(clknet_leaf_1_core),
    .QN(scan_out[11]),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_R \u_core.c[12]$_DFF_P_  (.CLK(clknet_leaf_1_core),
    .QN(scan_out[12]),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[12]));
 SDFHx1_ASAP7_75t_R \u_core.c[13]$_DFF_P_  (.CLK(clknet_leaf_1_core),
    .QN(scan_out[13]),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[13]));
 SDFHx1_ASAP7_75t_R \u_core.c[14]$_DFF_P_  (.CLK(clknet_leaf_1_core),
    .QN(scan_out[14]),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[14]));
 SDFHx1_ASAP7_75t_R \u_core.c[15]$_DFF_P_  (.CLK(clknet_leaf_1_core),
    .QN(scan_out[15]),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[15]));
endmodule
