# Copy b is stepped 300.000 um, a multiple of 100 um but 0.096 um off the M7 reservation period.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN two_copies_off_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 303456 2160 ) ;
COMPONENTS 2 ;
    - u_copy_a two_copies_tile + FIXED ( 0 0 ) N ;
    - u_copy_b two_copies_tile + FIXED ( 300000 0 ) N ;
END COMPONENTS
END DESIGN
