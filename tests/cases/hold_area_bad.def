VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lofoten_tdfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2487000 2487000 ) ;
COMPONENTS 14 ;
    - u_core.u_energy.u_sram RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 487140 1920260 ) N ;
    - u_pad_core_clk sg13g2_IOPadIn + FIXED ( 373000 0 ) N ;
    - IO_BOND_u_pad_core_clk bondpad_70x70 + FIXED ( 373000 70000 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 355200 355320 ) N ;
    - FILLER_0_1 sg13g2_fill_8 + SOURCE DIST + PLACED ( 359040 355320 ) N ;
    - _054047_ sg13g2_nand2_1 + PLACED ( 559680 1697220 ) S ;
    - _054052_ sg13g2_nand2_1 + PLACED ( 598560 1689660 ) FS ;
    - _054053_ sg13g2_nand2_1 + PLACED ( 601920 1701000 ) FN ;
    - u_core.u_seq.state\[3\]$_DFFE_PP_ sg13g2_sdfrbpq_1
      + PLACED ( 614400 1693440 ) FN ;
    - u_core.u_seq.state\[2\]$_DFFE_PP_ sg13g2_sdfrbpq_1 + PLACED ( 581280 1689660 ) S ;
    - hold22297 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 1287840 1901340 ) FS ;
    - hold22298 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 1319520 1905120 ) N ;
    - rebuffer19816 sg13g2_dlygate4sd2_1 + SOURCE TIMING + PLACED ( 486240 453600 ) N ;
    - rebuffer19820 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 467520 400680 ) N ;
END COMPONENTS
END DESIGN
