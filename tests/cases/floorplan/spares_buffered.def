# The same group, with a buffer between its low tie and the gates
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN walk_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 700000 300000 ) ;
COMPONENTS 18 ;
    - spare_01_flop_1 sg13g2_dfrbpq_1 + PLACED ( 100320 98280 ) N ;
    - spare_01_flop_2 sg13g2_dfrbpq_1 + PLACED ( 113280 98280 ) N ;
    - spare_01_tie_flop_low sg13g2_tielo + PLACED ( 126240 98280 ) N ;
    - spare_01_tie_flop_high sg13g2_tiehi + PLACED ( 128160 98280 ) N ;
    - spare_01_inv_1 sg13g2_inv_2 + PLACED ( 100320 102060 ) FS ;
    - spare_01_inv_2 sg13g2_inv_2 + PLACED ( 102240 102060 ) FS ;
    - spare_01_nand_1 sg13g2_nand2_2 + PLACED ( 104160 102060 ) FS ;
    - spare_01_nand_2 sg13g2_nand2_2 + PLACED ( 107040 102060 ) FS ;
    - spare_01_nor_1 sg13g2_nor2_2 + PLACED ( 109920 102060 ) FS ;
    - spare_01_nor_2 sg13g2_nor2_2 + PLACED ( 112800 102060 ) FS ;
    - spare_01_mux_1 sg13g2_mux2_2 + PLACED ( 115680 102060 ) FS ;
    - spare_01_buf_1 sg13g2_buf_4 + PLACED ( 120960 102060 ) FS ;
    - spare_01_buf_2 sg13g2_buf_4 + PLACED ( 124800 102060 ) FS ;
    - spare_01_tie_low sg13g2_tielo + PLACED ( 128640 102060 ) FS ;
    - spare_01_tie_high sg13g2_tiehi + PLACED ( 130560 102060 ) FS ;
    - near_a sg13g2_sdfrbpq_1 + PLACED ( 150240 120960 ) N ;
    - near_b sg13g2_sdfrbpq_1 + PLACED ( 300000 98280 ) N ;
    - rebuffer_1 sg13g2_buf_2 + PLACED ( 132480 102060 ) FS ;
END COMPONENTS
NETS 5 ;
    - spare_01_low ( spare_01_inv_1 A ) ( spare_01_inv_2 A ) ( spare_01_mux_1 A0 ) ( spare_01_mux_1 A1 )
      ( spare_01_mux_1 S ) ( spare_01_buf_1 A ) ( spare_01_buf_2 A ) ( rebuffer_1 X ) + USE SIGNAL ;
    - spare_01_low_tie ( spare_01_tie_low L_LO ) ( rebuffer_1 A ) + USE SIGNAL ;
    - spare_01_high ( spare_01_nand_1 A ) ( spare_01_nand_1 B ) ( spare_01_nand_2 A ) ( spare_01_nand_2 B )
      ( spare_01_nor_1 A ) ( spare_01_nor_1 B ) ( spare_01_nor_2 A ) ( spare_01_nor_2 B )
      ( spare_01_tie_high L_HI ) + USE SIGNAL ;
    - spare_01_flop_low ( spare_01_flop_1 D ) ( spare_01_flop_1 CLK ) ( spare_01_flop_2 D ) ( spare_01_flop_2 CLK )
      ( spare_01_tie_flop_low L_LO ) + USE SIGNAL ;
    - spare_01_flop_high ( spare_01_flop_1 RESET_B ) ( spare_01_flop_2 RESET_B ) ( spare_01_tie_flop_high L_HI )
      + USE SIGNAL ;
END NETS
END DESIGN
