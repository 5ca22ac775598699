module yeovil_tsu (clk,
    rst_n,
    ring_clk,
    ring_rst_n,
    cmp_valid,
    cmp_data,
    dsp_ready,
    ring_in_valid,
    ring_in_data,
    test_mode,
    scan_en,
    scan_in,
    cmp_ready,
    dsp_valid,
    dsp_data,
    ring_out_valid,
    ring_out_data,
    scan_out);
 input clk;
 input rst_n;
 input ring_clk;
 input ring_rst_n;
 input cmp_valid;
 input [31:0] cmp_data;
 input dsp_ready;
 input ring_in_valid;
 input [7:0] ring_in_data;
 input test_mode;
 input scan_en;
 input [7:0] scan_in;
 output cmp_ready;
 output dsp_valid;
 output [47:0] dsp_data;
 output ring_out_valid;
 output [7:0] ring_out_data;
 output [7:0] scan_out;

 wire \g_bank[0].u_bank.read_word[0] ;
 wire \g_bank[0].u_bank.read_word[1] ;
 wire \g_bank[0].u_bank.u_instance.read_data[0] ;
 wire \g_bank[0].u_bank.u_instance.read_data[1] ;
 wire \u_dispatch.dsp_valid ;
 wire \u_dispatch.gated_clk ;
 wire \u_dispatch.hold[0] ;
 wire \u_dispatch.load_enable ;
 wire \u_intake.cmp_ready ;
 wire \u_intake.count[0] ;
 wire \u_intake.count[1] ;
 wire \u_intake.count[2] ;
 wire \u_mbist.state[0] ;
 wire \u_ready_queue.valid[0] ;
 wire \u_ready_queue.valid[1] ;
 wire \u_registers.u_halt_sync.sync_stage1[0] ;
 wire \u_registers.u_halt_sync.sync_stage2[0] ;
 wire \u_reset_sync.release_stage[0] ;
 wire \u_reset_sync.release_stage[1] ;
 wire \u_ring.ring_out_valid ;
 wire \u_ring.u_reset_sync.release_stage[0] ;
 wire \u_ring.u_reset_sync.release_stage[1] ;
 wire _000_;
 wire _001_;
 wire _503_;
 wire _504_;
 wire _513_;
 wire _600_;
 wire _601_;
 wire _602_;
 wire _603_;
 wire _604_;
 wire _605_;
 wire _606_;
 wire _607_;
 wire _608_;
 wire _609_;
 wire _610_;
 wire _611_;
 wire _612_;
 wire _613_;
 wire clknet_0_clk;
 wire clknet_0_ring_domain_clk;
 wire clknet_1_0__leaf_clk;
 wire clknet_1_1__leaf_clk;
 wire net1;
 wire net10;
 wire net11;
 wire net12;
 wire net13;
 wire net14;
 wire net15;
 wire net16;
 wire net17;
 wire net2;
 wire net45;
 wire net56;
 wire ring_domain_clk;
 wire ring_rst_async_n;
 wire rst_async_n;

 sg13g2_buf_2 input1 (.A(scan_en),
    .X(net1));
 sg13g2_buf_1 input2 (.A(test_mode),
    .X(net2));
 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_buf_8 clkbuf_1_0__f_clk (.A(clknet_0_clk),
    .X(clknet_1_0__leaf_clk));
 sg13g2_buf_8 clkbuf_1_1__f_clk (.A(clknet_0_clk),
    .X(clknet_1_1__leaf_clk));
 sg13g2_mux2_2 \u_ring_clock_mux.u_mux  (.A0(ring_clk),
    .A1(clknet_0_clk),
    .S(net2),
    .X(ring_domain_clk));
 sg13g2_buf_4 clkbuf_0_ring_domain_clk (.A(ring_domain_clk),
    .X(clknet_0_ring_domain_clk));
 sg13g2_slgcp_1 \u_dispatch.u_clock_gate.u_gate  (.CLK(clknet_1_1__leaf_clk),
    .GATE(\u_dispatch.load_enable ),
    .SCE(_001_),
    .GCLK(\u_dispatch.gated_clk ));
 sg13g2_tiehi \u_reset_sync.tie_high  (.L_HI(_000_));
 sg13g2_tielo \u_dispatch.tie_low  (.L_LO(_001_));
 sg13g2_mux2_1 \u_reset_sync.u_bypass  (.A0(\u_reset_sync.release_stage[1] ),
    .A1(rst_n),
    .S(net2),
    .X(rst_async_n));
 sg13g2_mux2_1 \u_ring.u_reset_sync.u_bypass  (.A0(\u_ring.u_reset_sync.release_stage[1] ),
    .A1(ring_rst_n),
    .S(net2),
    .X(ring_rst_async_n));
 sg13g2_buf_1 input10 (.A(scan_in[0]),
    .X(net10));
 sg13g2_buf_1 output20 (.A(\u_ring.ring_out_valid ),
    .X(scan_out[0]));
 sg13g2_buf_1 input11 (.A(scan_in[1]),
    .X(net11));
 sg13g2_buf_1 output21 (.A(\u_intake.cmp_ready ),
    .X(scan_out[1]));
 sg13g2_buf_1 input12 (.A(scan_in[2]),
    .X(net12));
 sg13g2_buf_1 output22 (.A(\u_dispatch.load_enable ),
    .X(scan_out[2]));
 sg13g2_buf_1 input13 (.A(scan_in[3]),
    .X(net13));
 sg13g2_inv_1 _703_ (.A(\u_intake.count[0] ),
    .Y(_503_));
 sg13g2_inv_2 _713_ (.A(_503_),
    .Y(_513_));
 sg13g2_buf_1 output23 (.A(\u_intake.count[1] ),
    .X(scan_out[3]));
 sg13g2_buf_1 input14 (.A(scan_in[4]),
    .X(net14));
 sg13g2_inv_1 _704_ (.A(\u_registers.u_halt_sync.sync_stage1[0] ),
    .Y(_504_));
 sg13g2_buf_1 output24 (.A(\u_intake.count[2] ),
    .X(scan_out[4]));
 sg13g2_buf_1 input15 (.A(scan_in[5]),
    .X(net15));
 sg13g2_dlygate4sd3_1 hold5 (.A(\u_registers.u_halt_sync.sync_stage2[0] ),
    .X(net45));
 sg13g2_buf_1 output25 (.A(\u_ready_queue.valid[0] ),
    .X(scan_out[5]));
 sg13g2_buf_1 input16 (.A(scan_in[6]),
    .X(net16));
 sg13g2_buf_2 rebuffer6 (.A(\u_ready_queue.valid[1] ),
    .X(net56));
 sg13g2_buf_1 output26 (.A(\g_bank[0].u_bank.read_word[0] ),
    .X(scan_out[6]));
 sg13g2_buf_1 input17 (.A(scan_in[7]),
    .X(net17));
 sg13g2_buf_1 output27 (.A(\u_mbist.state[0] ),
    .X(scan_out[7]));
 sg13g2_sdfrbp_1 \u_ring.u_reset_sync.release_stage[0]$_DFF_PN0_  (.CLK(clknet_0_ring_domain_clk),
    .D(_000_),
    .RESET_B(ring_rst_n),
    .SCD(net10),
    .SCE(net1),
    .Q(\u_ring.u_reset_sync.release_stage[0] ),
    .Q_N());
 sg13g2_sdfrbp_1 \u_ring.u_reset_sync.release_stage[1]$_DFF_PN0_  (.CLK(clknet_0_ring_domain_clk),
    .D(\u_ring.u_reset_sync.release_stage[0] ),
    .RESET_B(ring_rst_n),
    .SCD(\u_ring.u_reset_sync.release_stage[0] ),
    .SCE(net1),
    .Q(\u_ring.u_reset_sync.release_stage[1] ),
    .Q_N());
 sg13g2_sdfrbp_1 \u_ring.u_station.ring_out_valid$_DFF_PN0_  (.CLK(clknet_0_ring_domain_clk),
    .D(ring_in_valid),
    .RESET_B(ring_rst_async_n),
    .SCD(\u_ring.u_reset_sync.release_stage[1] ),
    .SCE(net1),
    .Q(\u_ring.ring_out_valid ),
    .Q_N());
 sg13g2_sdfrbp_1 \u_reset_sync.release_stage[0]$_DFF_PN0_  (.CLK(clknet_1_0__leaf_clk),
    .D(_000_),
    .RESET_B(rst_n),
    .SCD(net11),
    .SCE(net1),
    .Q(\u_reset_sync.release_stage[0] ),
    .Q_N());
 sg13g2_sdfrbp_1 \u_reset_sync.release_stage[1]$_DFF_PN0_  (.CLK(clknet_1_0__leaf_clk),
    .D(\u_reset_sync.release_stage[0] ),
    .RESET_B(rst_n),
    .SCD(\u_reset_sync.release_stage[0] ),
    .SCE(net1),
    .Q(\u_reset_sync.release_stage[1] ),
    .Q_N());
 sg13g2_sdfrbp_1 \u_intake.cmp_ready$_DFF_PN0_  (.CLK(clknet_1_0__leaf_clk),
    .D(_000_),
    .RESET_B(rst_async_n),
    .SCD(\u_reset_sync.release_stage[1] ),
    .SCE(net1),
    .Q(\u_intake.cmp_ready ),
    .Q_N());
 sg13g2_sdfrbp_1 \u_dispatch.dsp_valid$_DFFE_PN0P_  (.CLK(\u_dispatch.gated_clk ),
    .D(dsp_ready),
    .RESET_B(rst_async_n),
    .SCD(net12),
    .SCE(net1),
    .Q(\u_dispatch.dsp_valid ),
    .Q_N());
 sg13g2_sdfrbp_1 \u_dispatch.hold[0]$_DFFE_PP_  (.CLK(\u_dispatch.gated_clk ),
    .D(cmp_valid),
    .RESET_B(_000_),
    .SCD(\u_dispatch.dsp_valid ),
    .SCE(net1),
    .Q(\u_dispatch.hold[0] ),
    .Q_N());
 sg13g2_sdfrbp_1 \u_dispatch.load_enable$_DFF_PN0_  (.CLK(clknet_1_1__leaf_clk),
    .D(cmp_valid),
    .RESET_B(rst_async_n),
    .SCD(\u_dispatch.hold[0] ),
    .SCE(net1),
    .Q(\u_dispatch.load_enable ),
    .Q_N());
 sg13g2_sdfrbpq_1 \u_intake.count[0]$_DFF_PN0_  (.CLK(clknet_1_1__leaf_clk),
    .D(cmp_data[0]),
    .RESET_B(rst_async_n),
    .SCD(net13),
    .SCE(net1),
    .Q(\u_intake.count[0] ));
 sg13g2_sdfrbpq_1 \u_intake.count[1]$_DFF_PN0_  (.CLK(clknet_1_1__leaf_clk),
    .D(cmp_data[1]),
    .RESET_B(rst_async_n),
    .SCD(_513_),
    .SCE(net1),
    .Q(\u_intake.count[1] ));
 sg13g2_sdfrbp_1 \u_registers.u_halt_sync.sync_stage1[0]$_DFF_PN0_  (.CLK(clknet_1_0__leaf_clk),
    .D(ring_in_data[0]),
    .RESET_B(rst_async_n),
    .SCD(net14),
    .SCE(net1),
    .Q(\u_registers.u_halt_sync.sync_stage1[0] ),
    .Q_N());
 sg13g2_sdfrbpq_1 \u_intake.count[2]$_DFF_PN0_  (.CLK(clknet_1_0__leaf_clk),
    .D(cmp_data[2]),
    .RESET_B(rst_async_n),
    .SCD(_504_),
    .SCE(net1),
    .Q(\u_intake.count[2] ));
 sg13g2_sdfrbp_1 \u_registers.u_halt_sync.sync_stage2[0]$_DFF_PN0_  (.CLK(clknet_1_0__leaf_clk),
    .D(\u_registers.u_halt_sync.sync_stage1[0] ),
    .RESET_B(rst_async_n),
    .SCD(net15),
    .SCE(net1),
    .Q(\u_registers.u_halt_sync.sync_stage2[0] ),
    .Q_N());
 sg13g2_sdfrbp_1 \u_ready_queue.valid[0]$_DFF_PN0_  (.CLK(clknet_1_1__leaf_clk),
    .D(cmp_data[3]),
    .RESET_B(rst_async_n),
    .SCD(net45),
    .SCE(net1),
    .Q(\u_ready_queue.valid[0] ),
    .Q_N());
 sg13g2_sdfrbp_1 \u_ready_queue.valid[1]$_DFF_PN0_  (.CLK(clknet_1_1__leaf_clk),
    .D(cmp_data[4]),
    .RESET_B(rst_async_n),
    .SCD(net16),
    .SCE(net1),
    .Q(\u_ready_queue.valid[1] ),
    .Q_N());
 sg13g2_sdfrbp_1 \g_bank[0].u_bank.read_word[0]$_DFF_P_  (.CLK(clknet_1_0__leaf_clk),
    .D(\g_bank[0].u_bank.u_instance.read_data[0] ),
    .RESET_B(_000_),
    .SCD(net56),
    .SCE(net1),
    .Q(\g_bank[0].u_bank.read_word[0] ),
    .Q_N());
 sg13g2_sdfrbp_1 \g_bank[0].u_bank.read_word[1]$_DFF_P_  (.CLK(clknet_1_0__leaf_clk),
    .D(\g_bank[0].u_bank.u_instance.read_data[1] ),
    .RESET_B(_000_),
    .SCD(net17),
    .SCE(net1),
    .Q(\g_bank[0].u_bank.read_word[1] ),
    .Q_N());
 sg13g2_sdfrbp_1 \u_mbist.state[0]$_DFF_PN0_  (.CLK(clknet_1_1__leaf_clk),
    .D(cmp_data[5]),
    .RESET_B(rst_async_n),
    .SCD(\g_bank[0].u_bank.read_word[1] ),
    .SCE(net1),
    .Q(\u_mbist.state[0] ),
    .Q_N());
 sg13g2_buf_1 output3 (.A(\u_intake.cmp_ready ),
    .X(cmp_ready));
 sg13g2_buf_1 output4 (.A(\u_dispatch.dsp_valid ),
    .X(dsp_valid));
 sg13g2_buf_1 output5 (.A(\u_ring.ring_out_valid ),
    .X(ring_out_valid));
 RM_IHPSG13_2P_512x16_c2_bm_bist \g_bank[0].u_bank.u_instance.u_macro  (.A_CLK(clknet_1_0__leaf_clk),
    .B_CLK(clknet_1_0__leaf_clk),
    .B_DLY(_000_),
    .A_DLY(_000_),
    .B_DOUT({_600_, _601_, _602_, _603_, _604_, _605_, _606_, _607_, _608_, _609_, _610_, _611_, _612_, _613_, \g_bank[0].u_bank.u_instance.read_data[1] , \g_bank[0].u_bank.u_instance.read_data[0] }));
 sg13g2_fill_2 FILLER_0_0 ();
 sg13g2_antennanp ANTENNA_1 (.A(scan_en));
endmodule
