VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO voq_slice
  CLASS BLOCK ;
  FOREIGN voq_slice 0 0 ;
  ORIGIN 0 0 ;
  SIZE 21.6 BY 10.8 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1.08 9.42 20.52 9.708 ;
        RECT 1.08 4.02 20.52 4.308 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 1.08 9.036 20.52 9.324 ;
        RECT 1.08 3.636 20.52 3.924 ;
    END
  END VSS
END voq_slice

END LIBRARY
