VERSION 5.8 ;
DESIGN signal_layers_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 2 ;
    - net_ok ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 ) Via2_YX
      NEW Metal3 ( 1000 5000 ) ( 9000 5000 ) ;
    - net_high ( u_c Y ) ( u_d A ) + USE SIGNAL
      + ROUTED Metal5 ( 2000 2000 ) ( 2000 8000 ) TopVia1EWNS
      NEW TopMetal1 ( 2000 8000 ) ( 9000 8000 ) ;
END NETS
END DESIGN
