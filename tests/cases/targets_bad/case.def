VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 37 ;
    - clkbuf_0_core_clk BUFx12_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - clkbuf_0_dbg_clk BUFx12_ASAP7_75t_L + PLACED ( 1540 1080 ) N ;
    - g_comparator\[0\].u_comparator\/u_config_gate\/u_icg ICGx1_ASAP7_75t_R + PLACED ( 2080 1080 ) N ;
    - g_comparator\[0\].u_comparator\/u_match_gate\/u_icg ICGx1_ASAP7_75t_R + PLACED ( 2620 1080 ) N ;
    - clkbuf_leaf_0__c0_config_ BUFx4_ASAP7_75t_SL + PLACED ( 3160 1080 ) N ;
    - g_comparator\[0\].u_comparator\/enable$_DFFE_PP_ SDFHx1_ASAP7_75t_SL + PLACED ( 3700 1080 ) N ;
    - g_comparator\[0\].u_comparator\/value\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_SL + PLACED ( 4240 1080 ) N ;
    - g_comparator\[0\].u_comparator\/mask\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_SL + PLACED ( 4780 1080 ) N ;
    - g_comparator\[0\].u_comparator\/match\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5320 1080 ) N ;
    - g_comparator\[1\].u_comparator\/u_config_gate\/u_icg ICGx1_ASAP7_75t_R + PLACED ( 5860 1080 ) N ;
    - g_comparator\[1\].u_comparator\/enable$_DFFE_PP_ SDFHx1_ASAP7_75t_SL + PLACED ( 6400 1080 ) N ;
    - g_comparator\[1\].u_comparator\/value\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_SL + PLACED ( 6940 1080 ) N ;
    - g_comparator\[1\].u_comparator\/mask\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 7480 1080 ) N ;
    - g_comparator\[1\].u_comparator\/match\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8020 1080 ) N ;
    - g_comparator\[2\].u_comparator\/u_config_gate\/u_icg ICGx1_ASAP7_75t_R + PLACED ( 8560 1080 ) N ;
    - g_comparator\[2\].u_comparator\/u_match_gate\/u_icg ICGx1_ASAP7_75t_R + PLACED ( 9100 1080 ) N ;
    - g_comparator\[2\].u_comparator\/enable$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 9640 1080 ) N ;
    - g_comparator\[2\].u_comparator\/value\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 10180 1080 ) N ;
    - g_comparator\[1\].u_comparator\/bus_hit$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10720 1080 ) N ;
    - g_comparator\[2\].u_comparator\/mask\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 11260 1080 ) N ;
    - g_comparator\[2\].u_comparator\/match\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11800 1080 ) N ;
    - _nand_gate_ NAND2xp5_ASAP7_75t_R + PLACED ( 12340 1080 ) N ;
    - u_sequencer\/state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12880 1080 ) N ;
    - u_link\/state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 13420 1080 ) N ;
    - u_link\/state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 13960 1080 ) N ;
    - u_trace_buffer\/g_bank\[0\].u_clock_gate\/u_icg ICGx1_ASAP7_75t_R + PLACED ( 14500 1080 ) N ;
    - u_trace_buffer\/g_bank\[1\].u_clock_gate\/u_icg ICGx1_ASAP7_75t_R + PLACED ( 15040 1080 ) N ;
    - u_trace_buffer\/g_bank\[0\].g_slice\[0\].u_sram\/u_macro fakeram_256x64 + PLACED ( 15580 1080 ) N ;
    - u_trace_buffer\/g_bank\[0\].g_slice\[1\].u_sram\/u_macro fakeram_256x64 + PLACED ( 16120 1080 ) N ;
    - u_trace_buffer\/g_bank\[1\].g_slice\[0\].u_sram\/u_macro fakeram_256x64 + PLACED ( 16660 1080 ) N ;
    - u_trace_buffer\/g_bank\[1\].g_slice\[1\].u_sram\/u_macro fakeram_256x64 + PLACED ( 17200 1080 ) N ;
    - tie_data TIELOx1_ASAP7_75t_SL + PLACED ( 17740 1080 ) N ;
    - tie_enable TIEHIx1_ASAP7_75t_SL + PLACED ( 18280 1080 ) N ;
    - rebuffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 18820 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 19360 1080 ) N ;
    - FILLER_0_0 FILLERxp5_ASAP7_75t_R + PLACED ( 19900 1080 ) N ;
    - FILLER_0_1 DECAPx2_ASAP7_75t_R + PLACED ( 20440 1080 ) N ;
END COMPONENTS
END DESIGN
