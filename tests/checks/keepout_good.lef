VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cdfa
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 428.112 BY 344.52 ;
  PIN byt_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 427.9 140.0 428.112 140.024 ;
    END
  END byt_tvalid
  OBS
    LAYER M1 ;
     RECT  0 0 428.112 344.52 ;
  END
END cdfa

END LIBRARY
