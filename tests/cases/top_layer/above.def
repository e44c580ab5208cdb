VERSION 5.8 ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - good ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 5000 * )
      NEW Metal3 ( 5000 1000 ) ( * 9000 ) ;
    - bad ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED Metal4 ( 1000 1000 ) ( 5000 * )
      NEW TopMetal1 ( 5000 1000 ) ( * 9000 ) ;
END NETS
END DESIGN
