VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 90000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 88650 N DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_trace_buffer\/g_bank\[0\].g_slice\[0\].u_sram\/u_macro fakeram_256x64 + FIXED ( 1080 1080 ) N ;
    - u_trace_buffer\/g_bank\[1\].g_slice\[0\].u_sram\/u_macro fakeram_256x64 + FIXED ( 37000 1080 ) N ;
    - core_flop$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 60000 60000 ) N ;
    - debug_flop$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 62000 60000 ) N ;
    - plain_flop$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 64000 60000 ) N ;
    - near_macro BUFx2_ASAP7_75t_R + PLACED ( 18500 10000 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 80000 ) N ;
    - dbg_clk + NET dbg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 81000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 82000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 83000 ) N ;
    - ret_record[0] + NET ret_record[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 60000 42 ) N ;
END PINS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( core_flop$_DFF_P_ CLK ) ( plain_flop$_DFF_P_ CLK ) + USE SIGNAL ;
    - dbg_clk ( PIN dbg_clk ) ( debug_flop$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_flop$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_link ( core_flop$_DFF_P_ QN ) ( debug_flop$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( debug_flop$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
