VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vouzela_fw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 6 ;
    - u_lookup/g_key_bank\[0\].u_key_ram/u_macro fakeram_256x128 + FIXED ( 1080 14920 ) N ;
    - u_lookup/g_policy_bank\[0\].u_policy_ram/u_macro fakeram_256x64 + FIXED ( 30000 56920 ) FN ;
    - u_capture/data_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 10000 5000 ) N ;
    - u_capture/data_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 12000 5000 ) N ;
    - u_capture/data_q\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 14000 5000 ) N ;
    - u_filler_logic AND2x2_ASAP7_75t_R + PLACED ( 5000 50000 ) N ;
END COMPONENTS
PINS 6 ;
    - s_axis_tdata[8] + NET s_axis_tdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -240 ) ( 12 240 ) + PLACED ( 40012 240 ) N ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -240 ) ( 12 240 ) + PLACED ( 60012 240 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -240 ) ( 12 240 ) + PLACED ( 100012 240 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -240 -12 ) ( 240 12 ) + PLACED ( 240 50012 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -240 ) ( 12 240 ) + PLACED ( 120012 99760 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M8 ( -272 -272 ) ( 272 272 ) + FIXED ( 5400 272 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M8 544 + SHAPE STRIPE ( 5400 0 ) ( 5400 100000 ) ;
END SPECIALNETS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_capture/data_q\[0\] SI ) + USE SIGNAL ;
    - chain_0_1 ( u_capture/data_q\[0\] QN ) ( u_capture/data_q\[1\] SI ) + USE SIGNAL ;
    - chain_0_2 ( u_capture/data_q\[1\] QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
