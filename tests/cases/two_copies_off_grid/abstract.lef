# A small block whose abstract leaves the reserved M7 tracks at 0.144 um plus multiples of 0.192 um open.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO two_copies_tile
  FOREIGN two_copies_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 3.456 BY 2.16 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.008 0.084 1.032 ;
    END
  END data_in
  OBS
    LAYER M1 ;
     RECT  0 0 3.456 2.16 ;
    LAYER M2 ;
     RECT  0 0 3.456 2.16 ;
    LAYER M3 ;
     RECT  0 0 3.456 2.16 ;
    LAYER M4 ;
     RECT  0 0 3.456 2.16 ;
    LAYER M5 ;
     RECT  0 0 3.456 2.16 ;
    LAYER M6 ;
     RECT  0 0 3.456 2.16 ;
    LAYER M7 ;
     RECT  0.000 0.000 0.096 2.160 ;
     RECT  0.192 0.000 0.288 2.160 ;
     RECT  0.384 0.000 0.480 2.160 ;
     RECT  0.576 0.000 0.672 2.160 ;
     RECT  0.768 0.000 0.864 2.160 ;
     RECT  0.960 0.000 1.056 2.160 ;
     RECT  1.152 0.000 1.248 2.160 ;
     RECT  1.344 0.000 1.440 2.160 ;
     RECT  1.536 0.000 1.632 2.160 ;
     RECT  1.728 0.000 1.824 2.160 ;
     RECT  1.920 0.000 2.016 2.160 ;
     RECT  2.112 0.000 2.208 2.160 ;
     RECT  2.304 0.000 2.400 2.160 ;
     RECT  2.496 0.000 2.592 2.160 ;
     RECT  2.688 0.000 2.784 2.160 ;
     RECT  2.880 0.000 2.976 2.160 ;
     RECT  3.072 0.000 3.168 2.160 ;
     RECT  3.264 0.000 3.360 2.160 ;
    LAYER M8 ;
     RECT  0 0 3.456 2.16 ;
  END
END two_copies_tile

END LIBRARY
