VERSION 5.8 ;
DESIGN eco_nets ;
UNITS DISTANCE MICRONS 1000 ;
NETS 4 ;
    - held ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 2000 ) ( 1000 8000 ) ( 3000 * ) ;
    - moved ( u3 Y ) ( u4 A ) ( s1 A ) + USE SIGNAL
      + ROUTED Metal3 ( 5000 5000 ) ( 15000 * )
      NEW Metal2 ( 15000 5000 ) ( 15000 25000 ) ;
    - spare_low ( tie L_LO ) + USE SIGNAL ;
    - eco_new ( s1 Y ) ( u5 A ) + USE SIGNAL
      + ROUTED Metal2 ( 0 0 ) ( 0 4000 ) ;
END NETS
END DESIGN
