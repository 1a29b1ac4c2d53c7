VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 15 ;
    - u_front.u_core.ff_a SDFHx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - u_front.u_core.ff_b SDFHx1_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - u_back.u_sum.ff_c SDFHx1_ASAP7_75t_R
      + PLACED ( 9720 2160 ) N ;
    - u_front.u_core.inv0 INVx1_ASAP7_75t_R + PLACED ( 3240 2430 ) FS ;
    - u_front.u_core.u_gate ICGx1_ASAP7_75t_R + PLACED ( 3240 2700 ) N ;
    - u_front.u_mem.u_macro fakeram_256x64 + FIXED ( 20000 10000 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2160 2160 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3240 2160 ) N ;
    - hold3 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 8640 2430 ) FS ;
    - hold4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 8640 2700 ) N ;
    - hold5 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 7560 2160 ) N ;
    - hold6 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 11880 2160 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 12960 2160 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 14040 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 30000 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 20000 ) N ;
    - out_a + NET out_a + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 60000 20000 ) N ;
    - scan_enable + NET scan_enable + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 10000 ) N ;
END PINS
NETS 15 ;
    - clk ( PIN clk ) ( u_front.u_core.ff_a CLK ) ( u_front.u_core.ff_b CLK ) ( u_front.u_core.u_gate CLK )
      ( u_front.u_mem.u_macro clk ) + USE CLOCK ;
    - gclk ( u_front.u_core.u_gate GCLK ) ( u_back.u_sum.ff_c CLK ) + USE CLOCK ;
    - scan_enable ( PIN scan_enable ) ( u_front.u_core.ff_a SE ) ( u_front.u_core.ff_b SE ) ( u_back.u_sum.ff_c SE )
      ( u_front.u_core.u_gate SE ) + USE SIGNAL ;
    - qa ( u_front.u_core.ff_a QN ) ( hold1 A ) + USE SIGNAL
      + ROUTED M2 ( 1500 2300 ) ( 2200 * )
      NEW M1 ( 2200 2300 ) VIA12 ;
    - hop1 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - hop2 ( hold2 Y ) ( u_front.u_core.ff_b SI ) + USE SIGNAL ;
    - qb ( u_front.u_core.ff_b QN ) ( hold3 A ) + USE SIGNAL ;
    - wd0 ( hold3 Y ) ( u_front.u_mem.u_macro wd_in[0] ) + USE SIGNAL ;
    - qc ( u_back.u_sum.ff_c QN ) ( hold4 A ) ( u_back.u_sum.ff_c SI ) ( hold6 A ) + USE SIGNAL ;
    - feed ( hold4 Y ) ( u_front.u_core.inv0 A ) + USE SIGNAL ;
    - feed_n ( u_front.u_core.inv0 Y ) ( u_front.u_core.ff_a D ) ( u_front.u_core.u_gate ENA )
      ( u_front.u_core.ff_a SI ) ( u_front.u_core.ff_b D ) + USE SIGNAL ;
    - in_a ( PIN in_a ) ( hold5 A ) + USE SIGNAL ;
    - in_a_hold ( hold5 Y ) ( u_back.u_sum.ff_c D ) + USE SIGNAL ;
    - out_a_hold ( hold6 Y ) ( rebuffer1 A ) + USE SIGNAL ;
    - out_a ( rebuffer1 Y ) ( PIN out_a ) + USE SIGNAL ;
END NETS
END DESIGN
