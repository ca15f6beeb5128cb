# ============================================================================
# bad_top.def : top floorplan that misses its targets
# ============================================================================
# Two memories crowd the west region, one turned the wrong way and one with
# no target, u_part1 is mirrored, a candidate pin is on the west edge, and
# chain 0 enters u_part0 without a lockup latch. Chain 0 also starts at a
# flop 650 um from scan_in[0] and takes the flop nearest the pin second.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trg_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1300000 ) ;

COMPONENTS 7 ;
- u_in_corr.u_table.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 12000 600000 ) E ;
- u_stray.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 12000 160000 ) W ;
- u_part0 trg_part + FIXED ( 140160 160000 ) N ;
- u_part1 trg_part + FIXED ( 1000320 160000 ) FN ;
- u_in_rx.first_0 sg13g2_sdfrbpq_1 + PLACED ( 20160 30240 ) N ;
- u_in_rx.second_0 sg13g2_sdfrbpq_1 + PLACED ( 20160 586460 ) N ;
- u_out_fmt.last_0 sg13g2_sdfrbpq_1 + PLACED ( 1900320 30240 ) N ;
END COMPONENTS

PINS 8 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1000320 500 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 990240 500 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1010400 500 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1020480 500 ) N ;
- pix_valid + NET pix_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 650160 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 660240 ) N ;
- cand_valid + NET cand_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 670320 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 1999500 650160 ) N ;
END PINS

NETS 12 ;
- clk ( PIN clk ) ( u_in_rx.first_0 CLK ) ( u_in_rx.second_0 CLK ) ( u_out_fmt.last_0 CLK ) ( u_part0 clk ) ( u_part1 clk ) ;
- rst_n ( PIN rst_n ) ;
- test_mode ( PIN test_mode ) ;
- pix_valid ( PIN pix_valid ) ;
- cand_valid ( PIN cand_valid ) ;
- scan_en ( PIN scan_en ) ( u_in_rx.first_0 SCE ) ( u_in_rx.second_0 SCE ) ( u_out_fmt.last_0 SCE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_in_rx.first_0 SCD ) ;
- scan_first_0 ( u_in_rx.first_0 Q ) ( u_in_rx.second_0 SCD ) ;
- scan_part_in_0 ( u_in_rx.second_0 Q ) ( u_part0 scan_in[0] ) ;
- scan_part_hop_0 ( u_part0 scan_out[0] ) ( u_part1 scan_in[0] ) ;
- scan_part_out_0 ( u_part1 scan_out[0] ) ( u_out_fmt.last_0 SCD ) ;
- scan_out[0] ( u_out_fmt.last_0 Q ) ( PIN scan_out[0] ) ;
END NETS

END DESIGN
