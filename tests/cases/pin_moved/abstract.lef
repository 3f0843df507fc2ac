VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO algedi_sdc
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 274.752 BY 171.72 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  0 10 274.752 11.6 ;
    END
  END VDD
  PIN core0_req_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 170.88 0.084 170.904 ;
    END
  END core0_req_addr[0]
  PIN core0_req_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 86.208 0.069 86.24 ;
    END
  END core0_req_addr[5]
  PIN core0_req_addr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 107.712 0.084 107.736 ;
    END
  END core0_req_addr[10]
END algedi_sdc

END LIBRARY
