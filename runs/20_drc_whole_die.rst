..
   ----------------------------------------------------------------------
   20_drc_whole_die.rst
   DRC of the 1.2 GDS over many window draws
   ----------------------------------------------------------------------

==========================
20 DRC of the whole die
==========================

The draws of this run are still being recorded.
