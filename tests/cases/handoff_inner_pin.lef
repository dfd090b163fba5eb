VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO l2_slice
  CLASS BLOCK ;
  SIZE 344.034 BY 245.7 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.36 0 171.384 0.084 ;
    END
  END clk
  PIN cl_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  120.0 100.0 120.084 100.024 ;
    END
  END cl_req_valid
END l2_slice

END LIBRARY
