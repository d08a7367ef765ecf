VERSION 5.8 ;
DESIGN lofoten_tdfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 500000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE RING ( 100000 100000 ) ( 400000 100000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 150000 110000 ) ( 300000 110000 ) ;
END SPECIALNETS
END DESIGN
