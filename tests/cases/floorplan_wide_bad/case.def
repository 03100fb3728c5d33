VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 458136 132300 ) ;
ROW ROW_1_2 asap7sc7p5t 36342 1350 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_2_2 asap7sc7p5t 36342 1620 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_trace_buffer\/g_bank\[0\].u_sram\/u_macro fakeram7_256x256 + FIXED ( 1080 1104 ) FN ;
    - u_trace_buffer\/g_bank\[1\].u_sram\/u_macro fakeram7_256x256 + FIXED ( 58330 1104 ) N ;
    - u_trace_buffer\/g_bank\[2\].u_sram\/u_macro fakeram7_256x256 + FIXED ( 91580 1104 ) FN ;
    - u_trace_buffer\/g_bank\[3\].u_sram\/u_macro fakeram7_256x256 + FIXED ( 148830 1104 ) N ;
    - u_trace_buffer\/g_bank\[4\].u_sram\/u_macro fakeram7_256x256 + FIXED ( 276056 1104 ) FN ;
    - u_trace_buffer\/g_bank\[5\].u_sram\/u_macro fakeram7_256x256 + FIXED ( 333306 1104 ) N ;
    - u_trace_buffer\/g_bank\[6\].u_sram\/u_macro fakeram7_256x256 + FIXED ( 366556 1104 ) FN ;
    - u_trace_buffer\/g_bank\[7\].u_sram\/u_macro fakeram7_256x256 + FIXED ( 423806 1104 ) N ;
    - near_macro BUFx2_ASAP7_75t_R + PLACED ( 345000 85536 ) N ;
END COMPONENTS
END DESIGN
