VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN m7_reserved_track ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5760 4320 ) ;
TRACKS X 16 DO 30 STEP 192 LAYER M7 ;
TRACKS X 80 DO 30 STEP 192 LAYER M7 ;
TRACKS Y 16 DO 67 STEP 64 LAYER M7 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD )
  + ROUTED M7 32 + SHAPE STRIPE ( 400 1000 ) ( 400 1288 )
    NEW M7 0 + SHAPE STRIPE ( 400 1072 ) VIA78
    NEW M7 0 + SHAPE STRIPE ( 400 1216 ) VIA67
  + USE POWER ;
- VSS ( * VSS )
  + ROUTED M7 32 + SHAPE STRIPE ( 1232 3000 ) ( 1232 3288 )
    NEW M7 0 + SHAPE STRIPE ( 1232 3072 ) VIA78
  + USE GROUND ;
END SPECIALNETS
NETS 2 ;
- block_track_net
  + ROUTED M6 ( 200 2016 ) ( 272 * ) VIA67
    NEW M7 ( 272 2016 ) ( * 3552 ) VIA67
  + USE SIGNAL ;
- reserved_track_net
  + ROUTED M6 ( 900 1632 ) ( 1104 * ) VIA67
    NEW M7 ( 1104 1632 ) ( * 2912 ) VIA67
    NEW M6 ( 1104 2912 ) ( 1300 * )
  + USE SIGNAL ;
END NETS
END DESIGN
