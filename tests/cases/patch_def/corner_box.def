VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 3 ;
    - changed ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 4000 1100 ) ( 5100 * ) ;
    - near ( u1 A ) ( u3 B ) + USE SIGNAL
      + ROUTED M2 ( 5121 1136 ) ( 6000 * ) ;
    - corner3 ( u1 B ) ( u2 B ) + USE SIGNAL
      + ROUTED M2 ( 5139 1064 ) ( 5300 * ) ;
END NETS
END DESIGN
