VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rc_fit_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 2 ;
    - a ( u1 X ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 10080 20160 ) ( * 50400 )
      NEW Metal3 ( 10080 50400 ) ( 60000 * )
      NEW Metal2 ( 10080 50400 ) Via2_YX
      NEW Metal1 ( 10080 20160 ) Via1_XY ;
    - b ( u2 X ) ( u3 A ) + USE SIGNAL
      + ROUTED Metal2 ( 30240 20160 ) ( * 30240 )
      NEW Metal1 ( 30240 20160 ) Via1_XY ;
END NETS
END DESIGN
