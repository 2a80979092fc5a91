VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN strap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 32000 20000 ) ;
VIAS 3 ;
    - via1_2_2000_440_1_4_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 4  ;
    - via1_2_10000_440_1_24_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 24  ;
    - via2_3_10000_440_1_24_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 24  ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 1000 ) ( 20000 1000 )
      NEW Metal2 2000 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 10000 1000 ) via1_2_2000_440_1_4_410_410
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 5000 ) ( 32000 5000 )
      NEW Metal3 10000 + SHAPE RING ( 25000 0 ) ( 25000 20000 )
      NEW Metal2 0 + SHAPE STRIPE ( 25000 5000 ) via2_3_10000_440_1_24_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 25000 5000 ) via1_2_10000_440_1_24_410_410 ;
END SPECIALNETS
END DESIGN
