// Deliberately bad tcu layout for scripts/check_targets --selftest
module tcu (core_clk,
    dbg_clk,
    scan_en,
    scan_in);
 input core_clk;
 input dbg_clk;
 input scan_en;
 input scan_in;

 wire clknet_core;
 wire clknet_dbg;
 wire _c0_config_;
 wire _c0_match_;
 wire _c1_config_;
 wire _c2_config_;
 wire _c2_match_;
 wire _bank0_;
 wire _bank1_;
 wire clknet_leaf__c0_config_;
 wire _enable_;
 wire _data_;
 wire _q0_;
 wire _q1_;
 wire _q2_;
 wire _q3_;
 wire _q4_;
 wire _q5_;
 wire _q6_;
 wire _q7_;
 wire _q8_;
 wire _q9_;
 wire _q10_;
 wire _q11_;
 wire _q12_;
 wire _q13_;
 wire _q14_;
 wire _q15_;
 wire _nand_;

 BUFx12_ASAP7_75t_L clkbuf_0_core_clk (.A(core_clk),
    .Y(clknet_core));
 BUFx12_ASAP7_75t_L clkbuf_0_dbg_clk (.A(dbg_clk),
    .Y(clknet_dbg));
 ICGx1_ASAP7_75t_R \g_comparator[0].u_comparator/u_config_gate/u_icg  (.ENA(_enable_),
    .GCLK(_c0_config_),
    .SE(scan_en),
    .CLK(clknet_core));
 ICGx1_ASAP7_75t_R \g_comparator[0].u_comparator/u_match_gate/u_icg  (.ENA(_enable_),
    .GCLK(_c0_match_),
    .SE(scan_en),
    .CLK(clknet_core));
 BUFx4_ASAP7_75t_SL clkbuf_leaf_0__c0_config_ (.A(_c0_config_),
    .Y(clknet_leaf__c0_config_));
 SDFHx1_ASAP7_75t_SL \g_comparator[0].u_comparator/enable$_DFFE_PP_  (.CLK(clknet_leaf__c0_config_),
    .QN(_q0_),
    .D(_data_),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_SL \g_comparator[0].u_comparator/value[0]$_DFFE_PP_  (.CLK(clknet_leaf__c0_config_),
    .QN(_q1_),
    .D(_data_),
    .SE(scan_en),
    .SI(_q0_));
 SDFHx1_ASAP7_75t_SL \g_comparator[0].u_comparator/mask[0]$_DFFE_PP_  (.CLK(clknet_leaf__c0_config_),
    .QN(_q2_),
    .D(_data_),
    .SE(scan_en),
    .SI(_q1_));
 SDFHx1_ASAP7_75t_R \g_comparator[0].u_comparator/match[0]$_DFF_P_  (.CLK(_c0_match_),
    .QN(_q3_),
    .D(_data_),
    .SE(scan_en),
    .SI(_q2_));

 // Comparator 1 has no match gate: its match register runs on the free clock.
 ICGx1_ASAP7_75t_R \g_comparator[1].u_comparator/u_config_gate/u_icg  (.ENA(_enable_),
    .GCLK(_c1_config_),
    .SE(scan_en),
    .CLK(clknet_core));
 SDFHx1_ASAP7_75t_SL \g_comparator[1].u_comparator/enable$_DFFE_PP_  (.CLK(_c1_config_),
    .QN(_q4_),
    .D(_data_),
    .SE(scan_en),
    .SI(_q3_));
 SDFHx1_ASAP7_75t_SL \g_comparator[1].u_comparator/value[0]$_DFFE_PP_  (.CLK(_c1_config_),
    .QN(_q5_),
    .D(_data_),
    .SE(scan_en),
    .SI(_q4_));
 SDFHx1_ASAP7_75t_R \g_comparator[1].u_comparator/mask[0]$_DFFE_PP_  (.CLK(_c1_config_),
    .QN(_q6_),
    .D(_data_),
    .SE(scan_en),
    .SI(_q5_));
 SDFHx1_ASAP7_75t_R \g_comparator[1].u_comparator/match[0]$_DFF_P_  (.CLK(clknet_core),
    .QN(_q7_),
    .D(_data_),
    .SE(scan_en),
    .SI(_q6_));

 // Comparator 2's configuration gate clocks a register of comparator 1 and leaves its own mask on the free clock.
 ICGx1_ASAP7_75t_R \g_comparator[2].u_comparator/u_config_gate/u_icg  (.ENA(_enable_),
    .GCLK(_c2_config_),
    .SE(scan_en),
    .CLK(clknet_core));
 ICGx1_ASAP7_75t_R \g_comparator[2].u_comparator/u_match_gate/u_icg  (.ENA(_enable_),
    .GCLK(_c2_match_),
    .SE(scan_en),
    .CLK(clknet_core));
 SDFHx1_ASAP7_75t_R \g_comparator[2].u_comparator/enable$_DFFE_PP_  (.CLK(_c2_config_),
    .QN(_q8_),
    .D(_data_),
    .SE(scan_en),
    .SI(_q7_));
 SDFHx1_ASAP7_75t_R \g_comparator[2].u_comparator/value[0]$_DFFE_PP_  (.CLK(_c2_config_),
    .QN(_q9_),
    .D(_data_),
    .SE(scan_en),
    .SI(_q8_));
 SDFHx1_ASAP7_75t_R \g_comparator[1].u_comparator/bus_hit$_DFF_P_  (.CLK(_c2_config_),
    .QN(_q10_),
    .D(_data_),
    .SE(scan_en),
    .SI(_q9_));
 SDFHx1_ASAP7_75t_R \g_comparator[2].u_comparator/mask[0]$_DFFE_PP_  (.CLK(clknet_core),
    .QN(_q11_),
    .D(_data_),
    .SE(scan_en),
    .SI(_q10_));
 SDFHx1_ASAP7_75t_R \g_comparator[2].u_comparator/match[0]$_DFF_P_  (.CLK(_c2_match_),
    .QN(_q12_),
    .D(_data_),
    .SE(scan_en),
    .SI(_q11_));

 // A flop clocked from logic
 NAND2xp5_ASAP7_75t_R _nand_gate_ (.A(_q0_),
    .B(_q1_),
    .Y(_nand_));
 SDFHx1_ASAP7_75t_R \u_sequencer/state[0]$_DFF_P_  (.CLK(_nand_),
    .QN(_q13_),
    .D(_data_),
    .SE(scan_en),
    .SI(_q12_));

 SDFHx1_ASAP7_75t_R \u_link/state[0]$_DFF_P_  (.CLK(clknet_dbg),
    .QN(_q14_),
    .D(_data_),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R \u_link/state[1]$_DFF_P_  (.CLK(clknet_dbg),
    .QN(_q15_),
    .D(_data_),
    .SE(scan_en),
    .SI(_q14_));

 // Bank 1's gate clocks only one of its two SRAMs.
 ICGx1_ASAP7_75t_R \u_trace_buffer/g_bank[0].u_clock_gate/u_icg  (.ENA(_enable_),
    .GCLK(_bank0_),
    .SE(scan_en),
    .CLK(clknet_core));
 ICGx1_ASAP7_75t_R \u_trace_buffer/g_bank[1].u_clock_gate/u_icg  (.ENA(_enable_),
    .GCLK(_bank1_),
    .SE(scan_en),
    .CLK(clknet_core));
 fakeram_256x64 \u_trace_buffer/g_bank[0].g_slice[0].u_sram/u_macro  (.rd_out({_q0_,
    _q1_}),
    .ce_in(_enable_),
    .clk(_bank0_));
 fakeram_256x64 \u_trace_buffer/g_bank[0].g_slice[1].u_sram/u_macro  (.rd_out({_q2_,
    _q3_}),
    .ce_in(_enable_),
    .clk(_bank0_));
 fakeram_256x64 \u_trace_buffer/g_bank[1].g_slice[0].u_sram/u_macro  (.rd_out({_q4_,
    _q5_}),
    .ce_in(_enable_),
    .clk(_bank1_));
 fakeram_256x64 \u_trace_buffer/g_bank[1].g_slice[1].u_sram/u_macro  (.rd_out({_q6_,
    _q7_}),
    .ce_in(_enable_),
    .clk(clknet_core));
 TIELOx1_ASAP7_75t_SL tie_data (.L(_data_));
 TIEHIx1_ASAP7_75t_SL tie_enable (.H(_enable_));
endmodule
