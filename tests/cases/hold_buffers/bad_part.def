# ============================================================================
# bad_part.def : layout whose hold buffers exceed their area share
# ============================================================================
# Two delay cells named as the hold repair names them stand beside two
# flops and a buffer, about a quarter of the standard-cell area. The fill
# cell does not count.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trg_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 15120 ) ;

ROW ROW_0 CoreSite 4800 3780 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 105 BY 1 STEP 480 0 ;

COMPONENTS 6 ;
- u_hop.flop_0 sg13g2_dfrbpq_1 + PLACED ( 4800 3780 ) N ;
- u_hop.flop_1 sg13g2_dfrbpq_1 + PLACED ( 4800 7560 ) FS ;
- input1 sg13g2_buf_1 + PLACED ( 17760 3780 ) N ;
- hold1 sg13g2_dlygate4sd3_1 + PLACED ( 19680 3780 ) N ;
- hold2 sg13g2_dlygate4sd3_1 + PLACED ( 17760 7560 ) FS ;
- FILLER_0 sg13g2_fill_8 + PLACED ( 24000 3780 ) N ;
END COMPONENTS

END DESIGN
