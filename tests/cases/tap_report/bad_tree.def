# ============================================================================
# bad_tree.def : H-tree whose second tap lies behind a delay cell
# ============================================================================
# Both taps are three cells from the clk port, but the second branch is a
# delay cell, which puts its tap about 0.5 ns behind the first at the slow
# corner, against a spread limit of 0.1 ns.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trg_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 15120 ) ;

ROW ROW_0 CoreSite 4800 3780 N DO 105 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 105 BY 1 STEP 480 0 ;

COMPONENTS 7 ;
- clock_root_buffer sg13g2_buf_16 + PLACED ( 28800 3780 ) N ;
- clock_branch_buffer_a sg13g2_buf_8 + PLACED ( 14400 3780 ) N ;
- clock_branch_buffer_b sg13g2_dlygate4sd3_1 + PLACED ( 43200 3780 ) N ;
- clock_tap_buffer_a sg13g2_buf_8 + PLACED ( 9600 7560 ) FS ;
- clock_tap_buffer_b sg13g2_buf_8 + PLACED ( 48000 7560 ) FS ;
- u_west.flop sg13g2_dfrbpq_1 + PLACED ( 4800 7560 ) FS ;
- u_east.flop sg13g2_dfrbpq_1 + PLACED ( 52800 7560 ) FS ;
END COMPONENTS

PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 30000 500 ) N ;
END PINS

NETS 6 ;
- clk ( PIN clk ) ( clock_root_buffer A ) ;
- clock_trunk ( clock_root_buffer X ) ( clock_branch_buffer_a A ) ( clock_branch_buffer_b A ) ;
- clock_branch_a ( clock_branch_buffer_a X ) ( clock_tap_buffer_a A ) ;
- clock_branch_b ( clock_branch_buffer_b X ) ( clock_tap_buffer_b A ) ;
- clock_tap_a ( clock_tap_buffer_a X ) ( u_west.flop CLK ) ;
- clock_tap_b ( clock_tap_buffer_b X ) ( u_east.flop CLK ) ;
END NETS

END DESIGN
