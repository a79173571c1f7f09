VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 2 ;
    - changed ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M4 ( 4000 1100 ) ( 5100 * ) ;
    - near ( u1 A ) ( u3 B ) + USE SIGNAL
      + ROUTED M4 ( 5135 1148 ) ( 6000 * ) ;
END NETS
END DESIGN
