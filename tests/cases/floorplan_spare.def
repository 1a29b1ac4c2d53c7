# ----------------------------------------------------------------------
# floorplan_spare.def
# Bad floorplan: an ordinary cell without loads beside a spare
# ----------------------------------------------------------------------

# Both NAND gates have their inputs tied and drive nothing. The spare
# (spare_c00_nand2_0) is accepted, and stray_nand2 must fail the check
# of cells without loads.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adwa_srch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 233280 116640 ) ;
ROW ROW_0 asap7sc7p5t 4320 2160 FS DO 4160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 4320 114210 N DO 4160 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - spare_c00_tiehi_0 TIEHIx1_ASAP7_75t_R + PLACED ( 100008 2160 ) FS ;
    - spare_c00_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 100170 2160 ) FS ;
    - stray_tielo TIELOx1_ASAP7_75t_R + PLACED ( 120024 2160 ) FS ;
    - stray_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 120186 2160 ) FS ;
END COMPONENTS
NETS 2 ;
    - spare_c00_tiehi_net ( spare_c00_tiehi_0 H ) ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) + USE SIGNAL ;
    - stray_net ( stray_tielo L ) ( stray_nand2 A ) ( stray_nand2 B ) + USE SIGNAL ;
END NETS
END DESIGN
