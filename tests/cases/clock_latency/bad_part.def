# ============================================================================
# bad_part.def : clock that reaches one flop far later than the other
# ============================================================================
# The second flop is clocked through three delay cells, about 1.7 ns behind
# the first at the slow corner, against a skew limit of 0.6 ns.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trg_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 15120 ) ;

ROW ROW_0 CoreSite 4800 3780 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 105 BY 1 STEP 480 0 ;

COMPONENTS 5 ;
- u_hop.flop_0 sg13g2_dfrbpq_1 + PLACED ( 4800 3780 ) N ;
- u_hop.flop_1 sg13g2_dfrbpq_1 + PLACED ( 4800 7560 ) FS ;
- delay_0 sg13g2_dlygate4sd3_1 + PLACED ( 17760 3780 ) N ;
- delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 22080 3780 ) N ;
- delay_2 sg13g2_dlygate4sd3_1 + PLACED ( 17760 7560 ) FS ;
END COMPONENTS

PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 30000 500 ) N ;
END PINS

NETS 4 ;
- clk ( PIN clk ) ( u_hop.flop_0 CLK ) ( delay_0 A ) ;
- clk_delay_0 ( delay_0 X ) ( delay_1 A ) ;
- clk_delay_1 ( delay_1 X ) ( delay_2 A ) ;
- clk_delay_2 ( delay_2 X ) ( u_hop.flop_1 CLK ) ;
END NETS

END DESIGN
