VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO views_broken
  FOREIGN views_broken 0 0 ;
  CLASS BLOCK ;
  SIZE 20.16 BY 15.12 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  4.9 14.4 5.1
