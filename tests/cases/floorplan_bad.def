# ----------------------------------------------------------------------
# floorplan_bad.def
# Bad floorplan: channel, orientation, pins, chains, dead cell
# ----------------------------------------------------------------------

# The sources column stands 11.12 um east of the delay line, the
# reference RAM keeps its pins west (N), rx_valid and res_valid sit on
# the wrong edges, no scan flop drives a scan output and there is no
# supply mesh, and an inverter drives nothing, so the floorplan check
# must reject it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adwa_srch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 227880 116100 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 4140 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 113670 N DO 4140 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_front.u_delay_ram.u_macro fakeram_256x64 + FIXED ( 2160 37344 ) FN ;
    - u_front.u_window_ram0.u_macro fakeram7_256x32 + FIXED ( 30000 2160 ) N ;
    - u_front.u_window_ram1.u_macro fakeram7_256x32 + FIXED ( 38360 2160 ) FN ;
    - u_front.u_ref_ram.u_macro fakeram_256x64 + FIXED ( 30000 44160 ) N ;
    - u_back.u_profile_ram0.u_macro fakeram_256x128 + FIXED ( 122840 2160 ) FN ;
    - u_back.u_profile_ram1.u_macro fakeram_256x128 + FIXED ( 157560 2160 ) N ;
    - u_back.u_profile_ram2.u_macro fakeram_256x128 + FIXED ( 174280 2160 ) FN ;
    - u_back.u_profile_ram3.u_macro fakeram_256x128 + FIXED ( 209000 2160 ) N ;
    - dead_inv INVx1_ASAP7_75t_R + PLACED ( 100008 50004 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -240 ) ( 24 240 )
        + PLACED ( 113940 240 ) N ;
    - rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -240 -12 ) ( 240 12 )
        + PLACED ( 227640 100020 ) W ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -240 -12 ) ( 240 12 )
        + PLACED ( 240 100020 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 -240 ) ( 24 240 )
        + PLACED ( 60000 240 ) N ;
END PINS
NETS 2 ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - dead_net ( dead_inv Y ) + USE SIGNAL ;
END NETS
END DESIGN
