# ----------------------------------------------------------------------
# utilization_crowded.def
# Bad floorplan: core too small for its cells
# ----------------------------------------------------------------------

# Four rows of 40 sites (2.16 x 1.08 um) hold 1.57 um2 of cells, about
# 67 % against the 53 % of the floorplan, so the check must reject it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adwa_srch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 3240 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 40 BY 1 STEP 54 0 ;

COMPONENTS 10 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1620 ) N ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
    - flop2 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1188 1620 ) N ;
    - flop3 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1188 1890 ) FS ;
    - gate0 NAND2xp33_ASAP7_75t_SL + PLACED ( 2538 1080 ) N ;
    - gate1 NAND2xp33_ASAP7_75t_SL + PLACED ( 2538 1350 ) FS ;
    - gate2 INVx1_ASAP7_75t_L + PLACED ( 2268 1620 ) N ;
    - gate3 BUFx4_ASAP7_75t_R + PLACED ( 2268 1890 ) FS ;
END COMPONENTS

END DESIGN
