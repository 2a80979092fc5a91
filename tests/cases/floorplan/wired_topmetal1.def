# One signal net wired on TopMetal1, above the signal layers
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rcc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 2 ;
    - net_a ( PIN a ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 9000 )
      NEW TopMetal1 ( 1000 9000 ) ( 9000 9000 ) ;
    - net_b ( PIN b ) + USE SIGNAL
      + ROUTED Metal5 ( 2000 2000 ) ( 9000 2000 ) ;
END NETS
END DESIGN
