# A gate behind an input pin and its diode, which the wires join on Metal3, one layer above the pin's, while the
# gate meets the pin on Metal2: listed, not failed. Written for make diode-joins-test.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN diode_joins_pin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 2 ;
- gate sg13g2_buf_1 + PLACED ( 5000 3780 ) N ;
- diode sg13g2_antennanp + PLACED ( 20000 3780 ) N ;
END COMPONENTS
PINS 1 ;
- in + NET in + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -500 ) ( 100 0 ) + PLACED ( 5480 40000 ) N ;
END PINS
NETS 1 ;
- in ( PIN in ) ( gate A ) ( diode A )
  + ROUTED Metal1 ( 5480 5900 ) Via1_XX
      NEW Metal2 ( 5480 5900 ) ( * 39800 )
      NEW Metal1 ( 20640 6000 ) Via1_XX
      NEW Metal2 ( 20640 6000 ) Via2_XX
      NEW Metal3 ( 20640 6000 ) ( 5480 * ) Via2_XX
  ;
END NETS
END DESIGN
