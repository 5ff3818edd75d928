VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 1000 0 ) ( 1000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 21000 0 ) ( 21000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 41000 0 ) ( 41000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 61000 0 ) ( 61000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 81000 0 ) ( 81000 100000 )
      + ROUTED M6 288 + SHAPE STRIPE ( 0 10000 ) ( 100000 10000 )
      NEW M6 288 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
      NEW M6 288 + SHAPE STRIPE ( 0 90000 ) ( 100000 90000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 11000 0 ) ( 11000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 31000 0 ) ( 31000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 51000 0 ) ( 51000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 71000 0 ) ( 71000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 91000 0 ) ( 91000 100000 )
      + ROUTED M6 288 + SHAPE STRIPE ( 0 30000 ) ( 100000 30000 )
      NEW M6 288 + SHAPE STRIPE ( 0 70000 ) ( 100000 70000 ) ;
END SPECIALNETS
END DESIGN
