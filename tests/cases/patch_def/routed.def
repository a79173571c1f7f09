VERSION 5.8 ;
DESIGN mini ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - changed ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 5200 1100 ) ( 5300 * )
      NEW M3 ( 5300 1100 ) ( * 5100 )
      NEW M2 ( 5300 1100 ) VIA23
      NEW M2 ( 5300 5100 0 ) RECT ( -9 -9 9 9 ) ;
    - one ( u3 Y ) + USE SIGNAL ;
END NETS
END DESIGN
