# One M7 obstruction stripe runs across the reserved track at 1.104 um; the pin on M7 keeps to a block track.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO m7_abstract_blocked
  FOREIGN m7_abstract_blocked 0 0 ;
  CLASS BLOCK ;
  SIZE 3.84 BY 2.16 ;
  PIN bus_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  1.92 2.076 1.952 2.16 ;
    END
  END bus_in
  PIN bus_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  3.756 1.008 3.84 1.032 ;
    END
  END bus_out
  OBS
    LAYER M6 ;
     RECT  0 0 3.84 2.16 ;
    LAYER M7 ;
     RECT  0.000 0.000 0.096 2.160 ;
     RECT  0.192 0.000 0.288 2.160 ;
     RECT  0.384 0.000 0.480 2.160 ;
     RECT  0.576 0.000 0.672 2.160 ;
     RECT  0.768 0.000 0.864 2.160 ;
     RECT  0.960 0.000 1.248 2.160 ;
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
     RECT  3.456 0.000 3.552 2.160 ;
     RECT  3.648 0.000 3.744 2.160 ;
  END
END m7_abstract_blocked
END LIBRARY
