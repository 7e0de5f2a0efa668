VERSION 5.8 ;
DESIGN eco_nets ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
    - held ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 2000 ) ( 1000 9000 ) ;
    - moved ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED Metal3 ( 5000 5000 ) ( 15000 * ) ;
    - spare_low ( tie L_LO ) ( s1 A ) + USE SIGNAL
      + ROUTED Metal1 ( 100 100 ) ( 900 * ) ;
END NETS
END DESIGN
