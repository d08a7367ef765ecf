VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lofoten_tdfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 1000000 1000000 ) ( 1300000 1300000 ) ;
END DESIGN
