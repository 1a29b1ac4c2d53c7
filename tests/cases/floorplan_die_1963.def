# ----------------------------------------------------------------------
# floorplan_die_1963.def
# Bad floorplan: a 1.963:1 die around the frozen 2:1 core
# ----------------------------------------------------------------------

# The core is the frozen 224.64 x 112.32 um, but the die keeps an even
# margin of 2.16 um (228.96 x 116.64 um, 1.963:1), so the floorplan
# check must reject its aspect ratio and its size.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adwa_srch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 228960 116640 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 4160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 114210 N DO 4160 BY 1 STEP 54 0 ;
END DESIGN
