VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 1000 0 ) ( 1000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 5000 0 ) ( 5000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 9000 0 ) ( 9000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 13000 0 ) ( 13000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 17000 0 ) ( 17000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 21000 0 ) ( 21000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 25000 0 ) ( 25000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 29000 0 ) ( 29000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 33000 0 ) ( 33000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 37000 0 ) ( 37000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 41000 0 ) ( 41000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 45000 0 ) ( 45000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 49000 0 ) ( 49000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 53000 0 ) ( 53000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 57000 0 ) ( 57000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 61000 0 ) ( 61000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 65000 0 ) ( 65000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 69000 0 ) ( 69000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 73000 0 ) ( 73000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 77000 0 ) ( 77000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 81000 0 ) ( 81000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 85000 0 ) ( 85000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 89000 0 ) ( 89000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 93000 0 ) ( 93000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 97000 0 ) ( 97000 100000 )
      + ROUTED M6 288 + SHAPE STRIPE ( 0 10000 ) ( 100000 10000 )
      NEW M6 288 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
      NEW M6 288 + SHAPE STRIPE ( 0 90000 ) ( 100000 90000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 3000 0 ) ( 3000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 7000 0 ) ( 7000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 11000 0 ) ( 11000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 15000 0 ) ( 15000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 19000 0 ) ( 19000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 23000 0 ) ( 23000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 27000 0 ) ( 27000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 31000 0 ) ( 31000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 35000 0 ) ( 35000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 39000 0 ) ( 39000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 43000 0 ) ( 43000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 47000 0 ) ( 47000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 51000 0 ) ( 51000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 55000 0 ) ( 55000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 59000 0 ) ( 59000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 63000 0 ) ( 63000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 67000 0 ) ( 67000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 71000 0 ) ( 71000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 75000 0 ) ( 75000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 79000 0 ) ( 79000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 83000 0 ) ( 83000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 87000 0 ) ( 87000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 91000 0 ) ( 91000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 95000 0 ) ( 95000 100000 )
      NEW M7 544 + SHAPE STRIPE ( 99000 0 ) ( 99000 100000 )
      + ROUTED M6 288 + SHAPE STRIPE ( 0 30000 ) ( 100000 30000 )
      NEW M6 288 + SHAPE STRIPE ( 0 70000 ) ( 100000 70000 ) ;
END SPECIALNETS
END DESIGN
