# ============================================================================
# bad_part.def : layout far below its utilization target
# ============================================================================
# Two flops and a buffer in a core of two rows fill 20% of it, against a
# target of 54%. The fill cell does not count.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trg_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 79200 15120 ) ;

ROW ROW_0 CoreSite 4800 3780 N DO 145 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 145 BY 1 STEP 480 0 ;

COMPONENTS 4 ;
- u_hop.flop_0 sg13g2_dfrbpq_1 + PLACED ( 4800 3780 ) N ;
- u_hop.flop_1 sg13g2_dfrbpq_1 + PLACED ( 4800 7560 ) FS ;
- input1 sg13g2_buf_1 + PLACED ( 17760 3780 ) N ;
- FILLER_0 sg13g2_fill_8 + PLACED ( 24000 3780 ) N ;
END COMPONENTS

END DESIGN
