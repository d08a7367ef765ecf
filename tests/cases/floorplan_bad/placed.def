VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lofoten_tdfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2509000 2509000 ) ;
ROW ROW_0 CoreSite 355200 355320 N DO 3748 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 355200 2147040 N DO 3748 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_core.u_p0.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 891640 1610970 ) W ;
    - u_core.u_seq.state_q\[0\] sg13g2_dfrbpq_1 + PLACED ( 1000000 1000000 ) N ;
    - u_pad_scan_en sg13g2_IOPadIn + FIXED ( 1000000 140000 ) N ;
END COMPONENTS
NETS 1 ;
    - scan_en_core ( u_pad_scan_en p2c ) + USE SIGNAL ;
END NETS
END DESIGN
