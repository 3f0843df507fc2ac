VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 160000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2883 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 157410 N DO 2883 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- data_0 fakeram_256x128 + FIXED ( 4000 4000 ) N ;
- data_1 fakeram_256x128 + FIXED ( 4000 14000 ) N ;
- data_2 fakeram_256x128 + FIXED ( 4000 24000 ) N ;
- data_3 fakeram_256x128 + FIXED ( 4000 34000 ) N ;
- data_4 fakeram_256x128 + FIXED ( 4000 44000 ) N ;
- data_5 fakeram_256x128 + FIXED ( 4000 54000 ) N ;
- data_6 fakeram_256x128 + FIXED ( 4000 64000 ) N ;
- data_7 fakeram_256x128 + FIXED ( 4000 74000 ) N ;
- tag_0 fakeram7_64x256 + FIXED ( 60000 4000 ) N ;
- tag_1 fakeram7_64x256 + FIXED ( 60000 54000 ) N ;
END COMPONENTS
END DESIGN
