VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mini ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u1 BUFx2_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - u2 BUFx2_ASAP7_75t_L + PLACED ( 5000 1000 ) N ;
    - u3 BUFx2_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
END COMPONENTS
BLOCKAGES 3 ;
    - LAYER M2 RECT ( 5200 1500 ) ( 9000 9000 ) ;
    - LAYER M1 RECT ( 5200 1500 ) ( 9000 9000 ) ;
    - PLACEMENT RECT ( 5200 1500 ) ( 9000 9000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - held ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1200 1100 ) ( 5100 * )
      NEW M4 TAPER ( 1200 1100 0 ) ( * 3000 )
      NEW M1 ( 1200 1100 ) VIA12
      NEW M2 ( 5100 1100 ) RECT ( -9 -9 23 9 ) ;
    - changed ( u2 Y ) ( u3 A ) + USE SIGNAL ;
    - one ( u3 Y ) + USE SIGNAL ;
END NETS
END DESIGN
