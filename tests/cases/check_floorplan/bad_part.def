# ============================================================================
# bad_part.def : partition floorplan that misses its targets
# ============================================================================
# The memory is turned the wrong way, a flop stands in its keep-out, a
# column input is on the east edge, its partner at another height, the
# clock off the middle, and no chain is stitched.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trg_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 604800 1126440 ) ;

ROW ROW_0 CoreSite 4800 3780 N DO 1240 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 1240 BY 1 STEP 480 0 ;

COMPONENTS 2 ;
- u_template.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 535200 336420 ) W ;
- u_hop.col_out_data_0 sg13g2_sdfrbpq_1 + PLACED ( 525120 700000 ) N ;
END COMPONENTS

PINS 7 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 100320 500 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 200160 500 ) N ;
- col_in_data[0] + NET col_in_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 604300 200340 ) N ;
- col_out_data[0] + NET col_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 604300 210420 ) N ;
- chain_in_score[0] + NET chain_in_score[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 220500 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 230580 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 604300 230580 ) N ;
END PINS

NETS 6 ;
- clk ( PIN clk ) ( u_hop.col_out_data_0 CLK ) ;
- scan_en ( PIN scan_en ) ;
- col_in_data[0] ( PIN col_in_data[0] ) ( u_hop.col_out_data_0 D ) ;
- col_out_data[0] ( PIN col_out_data[0] ) ( u_hop.col_out_data_0 Q ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS

END DESIGN
