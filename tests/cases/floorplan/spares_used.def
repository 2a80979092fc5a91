# Two spare groups, the second used by a metal change: one NAND input moved
# from its tie to a register output
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN walk_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 700000 300000 ) ;
COMPONENTS 32 ;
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
    - spare_02_flop_1 sg13g2_dfrbpq_1 + PLACED ( 400320 98280 ) N ;
    - spare_02_flop_2 sg13g2_dfrbpq_1 + PLACED ( 413280 98280 ) N ;
    - spare_02_tie_flop_low sg13g2_tielo + PLACED ( 426240 98280 ) N ;
    - spare_02_tie_flop_high sg13g2_tiehi + PLACED ( 428160 98280 ) N ;
    - spare_02_inv_1 sg13g2_inv_2 + PLACED ( 400320 102060 ) FS ;
    - spare_02_inv_2 sg13g2_inv_2 + PLACED ( 402240 102060 ) FS ;
    - spare_02_nand_1 sg13g2_nand2_2 + PLACED ( 404160 102060 ) FS ;
    - spare_02_nand_2 sg13g2_nand2_2 + PLACED ( 407040 102060 ) FS ;
    - spare_02_nor_1 sg13g2_nor2_2 + PLACED ( 409920 102060 ) FS ;
    - spare_02_nor_2 sg13g2_nor2_2 + PLACED ( 412800 102060 ) FS ;
    - spare_02_mux_1 sg13g2_mux2_2 + PLACED ( 415680 102060 ) FS ;
    - spare_02_buf_1 sg13g2_buf_4 + PLACED ( 420960 102060 ) FS ;
    - spare_02_buf_2 sg13g2_buf_4 + PLACED ( 424800 102060 ) FS ;
    - spare_02_tie_low sg13g2_tielo + PLACED ( 428640 102060 ) FS ;
    - spare_02_tie_high sg13g2_tiehi + PLACED ( 430560 102060 ) FS ;
END COMPONENTS
NETS 9 ;
    - spare_01_low ( spare_01_inv_1 A ) ( spare_01_inv_2 A ) ( spare_01_mux_1 A0 ) ( spare_01_mux_1 A1 )
      ( spare_01_mux_1 S ) ( spare_01_buf_1 A ) ( spare_01_buf_2 A ) ( spare_01_tie_low L_LO ) + USE SIGNAL ;
    - spare_01_high ( spare_01_nand_1 A ) ( spare_01_nand_1 B ) ( spare_01_nand_2 A ) ( spare_01_nand_2 B )
      ( spare_01_nor_1 A ) ( spare_01_nor_1 B ) ( spare_01_nor_2 A ) ( spare_01_nor_2 B )
      ( spare_01_tie_high L_HI ) + USE SIGNAL ;
    - spare_01_flop_low ( spare_01_flop_1 D ) ( spare_01_flop_1 CLK ) ( spare_01_flop_2 D ) ( spare_01_flop_2 CLK )
      ( spare_01_tie_flop_low L_LO ) + USE SIGNAL ;
    - spare_01_flop_high ( spare_01_flop_1 RESET_B ) ( spare_01_flop_2 RESET_B ) ( spare_01_tie_flop_high L_HI )
      + USE SIGNAL ;
    - spare_02_low ( spare_02_inv_1 A ) ( spare_02_inv_2 A ) ( spare_02_mux_1 A0 ) ( spare_02_mux_1 A1 )
      ( spare_02_mux_1 S ) ( spare_02_buf_1 A ) ( spare_02_buf_2 A ) ( spare_02_tie_low L_LO ) + USE SIGNAL ;
    - spare_02_high ( spare_02_nand_1 B ) ( spare_02_nand_2 A ) ( spare_02_nand_2 B )
      ( spare_02_nor_1 A ) ( spare_02_nor_1 B ) ( spare_02_nor_2 A ) ( spare_02_nor_2 B )
      ( spare_02_tie_high L_HI ) + USE SIGNAL ;
    - spare_02_flop_low ( spare_02_flop_1 D ) ( spare_02_flop_1 CLK ) ( spare_02_flop_2 D ) ( spare_02_flop_2 CLK )
      ( spare_02_tie_flop_low L_LO ) + USE SIGNAL ;
    - spare_02_flop_high ( spare_02_flop_1 RESET_B ) ( spare_02_flop_2 RESET_B ) ( spare_02_tie_flop_high L_HI )
      + USE SIGNAL ;
    - near_a_q ( near_a Q ) ( spare_02_nand_1 A ) + USE SIGNAL ;
END NETS
END DESIGN
