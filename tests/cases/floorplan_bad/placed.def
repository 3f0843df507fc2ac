VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN algedi_sdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100224 62640 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1776 BY 1 STEP 54 0 ;
TRACKS X 16 DO 1566 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 978 STEP 64 LAYER M7 ;
COMPONENTS 2 ;
    - u_data_bank_0.u_sram_lo.u_macro fakeram_256x128 + FIXED ( 10000 4320 ) N ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 27000 2160 ) FS ;
END COMPONENTS
PINS 3 ;
    - core0_req_valid + NET core0_req_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 50016 62628 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 40032 12 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 30048 12 ) N ;
END PINS
NETS 3 ;
    - core0_req_valid ( PIN core0_req_valid ) ( u_flop D ) ;
    - scan_en ( PIN scan_en ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop SI ) ;
END NETS
END DESIGN
