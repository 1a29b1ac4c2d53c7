# ----------------------------------------------------------------------
# layers_after.def
# Bad change: the M8 wire of the start is longer
# ----------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adwa_srch ;
UNITS DISTANCE MICRONS 1000 ;
NETS 1 ;
- n1 ( PIN a ) ( u1 A )
  + ROUTED M2 ( 0 0 ) ( 1000 0 ) VIA12_1
  NEW M8 ( 0 0 ) ( 0 2000 ) ;
END NETS
END DESIGN
