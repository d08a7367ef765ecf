# The routed chip's pad ring (pad cells, bond pads and their nets) with the bond pad of spi_miso
# taken out, so pin 23 has no bond pad.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lofoten_tdfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2487000 2487000 ) ;
COMPONENTS 111 ;
    - IO_BOND_u_pad_core_clk bondpad_70x70 + FIXED ( 373000 70000 ) N ;
    - IO_BOND_u_pad_io_clk bondpad_70x70 + FIXED ( 501000 70000 ) N ;
    - IO_BOND_u_pad_iovdd_e bondpad_70x70 + FIXED ( 2347000 1269000 ) W ;
    - IO_BOND_u_pad_iovdd_n bondpad_70x70 + FIXED ( 1141000 2347000 ) FS ;
    - IO_BOND_u_pad_iovdd_s bondpad_70x70 + FIXED ( 1525000 70000 ) N ;
    - IO_BOND_u_pad_iovdd_w bondpad_70x70 + FIXED ( 70000 1141000 ) FW ;
    - IO_BOND_u_pad_iovss_e bondpad_70x70 + FIXED ( 2347000 1397000 ) W ;
    - IO_BOND_u_pad_iovss_n bondpad_70x70 + FIXED ( 1013000 2347000 ) FS ;
    - IO_BOND_u_pad_iovss_s bondpad_70x70 + FIXED ( 1653000 70000 ) N ;
    - IO_BOND_u_pad_iovss_w bondpad_70x70 + FIXED ( 70000 1013000 ) FW ;
    - IO_BOND_u_pad_irq bondpad_70x70 + FIXED ( 1781000 70000 ) N ;
    - IO_BOND_u_pad_llr_in_data_0 bondpad_70x70 + FIXED ( 373000 2347000 ) FS ;
    - IO_BOND_u_pad_llr_in_data_1 bondpad_70x70 + FIXED ( 501000 2347000 ) FS ;
    - IO_BOND_u_pad_llr_in_data_2 bondpad_70x70 + FIXED ( 629000 2347000 ) FS ;
    - IO_BOND_u_pad_llr_in_data_3 bondpad_70x70 + FIXED ( 757000 2347000 ) FS ;
    - IO_BOND_u_pad_llr_in_data_4 bondpad_70x70 + FIXED ( 885000 2347000 ) FS ;
    - IO_BOND_u_pad_llr_in_data_5 bondpad_70x70 + FIXED ( 1525000 2347000 ) FS ;
    - IO_BOND_u_pad_llr_in_data_6 bondpad_70x70 + FIXED ( 1653000 2347000 ) FS ;
    - IO_BOND_u_pad_llr_in_data_7 bondpad_70x70 + FIXED ( 1781000 2347000 ) FS ;
    - IO_BOND_u_pad_llr_in_ready bondpad_70x70 + FIXED ( 2037000 2347000 ) FS ;
    - IO_BOND_u_pad_llr_in_valid bondpad_70x70 + FIXED ( 1909000 2347000 ) FS ;
    - IO_BOND_u_pad_llr_out_data_0 bondpad_70x70 + FIXED ( 2347000 373000 ) W ;
    - IO_BOND_u_pad_llr_out_data_1 bondpad_70x70 + FIXED ( 2347000 501000 ) W ;
    - IO_BOND_u_pad_llr_out_data_2 bondpad_70x70 + FIXED ( 2347000 629000 ) W ;
    - IO_BOND_u_pad_llr_out_data_3 bondpad_70x70 + FIXED ( 2347000 757000 ) W ;
    - IO_BOND_u_pad_llr_out_data_4 bondpad_70x70 + FIXED ( 2347000 885000 ) W ;
    - IO_BOND_u_pad_llr_out_data_5 bondpad_70x70 + FIXED ( 2347000 1525000 ) W ;
    - IO_BOND_u_pad_llr_out_data_6 bondpad_70x70 + FIXED ( 2347000 1653000 ) W ;
    - IO_BOND_u_pad_llr_out_data_7 bondpad_70x70 + FIXED ( 2347000 1781000 ) W ;
    - IO_BOND_u_pad_llr_out_ready bondpad_70x70 + FIXED ( 2347000 2037000 ) W ;
    - IO_BOND_u_pad_llr_out_valid bondpad_70x70 + FIXED ( 2347000 1909000 ) W ;
    - IO_BOND_u_pad_rst_n bondpad_70x70 + FIXED ( 629000 70000 ) N ;
    - IO_BOND_u_pad_scan_en bondpad_70x70 + FIXED ( 2037000 70000 ) N ;
    - IO_BOND_u_pad_smp_data_0 bondpad_70x70 + FIXED ( 70000 373000 ) FW ;
    - IO_BOND_u_pad_smp_data_1 bondpad_70x70 + FIXED ( 70000 501000 ) FW ;
    - IO_BOND_u_pad_smp_data_2 bondpad_70x70 + FIXED ( 70000 629000 ) FW ;
    - IO_BOND_u_pad_smp_data_3 bondpad_70x70 + FIXED ( 70000 757000 ) FW ;
    - IO_BOND_u_pad_smp_data_4 bondpad_70x70 + FIXED ( 70000 885000 ) FW ;
    - IO_BOND_u_pad_smp_data_5 bondpad_70x70 + FIXED ( 70000 1525000 ) FW ;
    - IO_BOND_u_pad_smp_data_6 bondpad_70x70 + FIXED ( 70000 1653000 ) FW ;
    - IO_BOND_u_pad_smp_data_7 bondpad_70x70 + FIXED ( 70000 1781000 ) FW ;
    - IO_BOND_u_pad_smp_first bondpad_70x70 + FIXED ( 70000 1909000 ) FW ;
    - IO_BOND_u_pad_smp_valid bondpad_70x70 + FIXED ( 70000 2037000 ) FW ;
    - IO_BOND_u_pad_spi_cs_n bondpad_70x70 + FIXED ( 1141000 70000 ) N ;
    - IO_BOND_u_pad_spi_mosi bondpad_70x70 + FIXED ( 1269000 70000 ) N ;
    - IO_BOND_u_pad_spi_sclk bondpad_70x70 + FIXED ( 1013000 70000 ) N ;
    - IO_BOND_u_pad_test_mode bondpad_70x70 + FIXED ( 1909000 70000 ) N ;
    - IO_BOND_u_pad_vdd_e bondpad_70x70 + FIXED ( 2347000 1013000 ) W ;
    - IO_BOND_u_pad_vdd_n bondpad_70x70 + FIXED ( 1397000 2347000 ) FS ;
    - IO_BOND_u_pad_vdd_s bondpad_70x70 + FIXED ( 757000 70000 ) N ;
    - IO_BOND_u_pad_vdd_w bondpad_70x70 + FIXED ( 70000 1397000 ) FW ;
    - IO_BOND_u_pad_vss_e bondpad_70x70 + FIXED ( 2347000 1141000 ) W ;
    - IO_BOND_u_pad_vss_n bondpad_70x70 + FIXED ( 1269000 2347000 ) FS ;
    - IO_BOND_u_pad_vss_s bondpad_70x70 + FIXED ( 885000 70000 ) N ;
    - IO_BOND_u_pad_vss_w bondpad_70x70 + FIXED ( 70000 1269000 ) FW ;
    - u_pad_core_clk sg13g2_IOPadIn + FIXED ( 368000 140000 ) N ;
    - u_pad_io_clk sg13g2_IOPadIn + FIXED ( 496000 140000 ) N ;
    - u_pad_iovdd_e sg13g2_IOPadIOVdd + FIXED ( 2167000 1264000 ) W ;
    - u_pad_iovdd_n sg13g2_IOPadIOVdd + FIXED ( 1136000 2167000 ) FS ;
    - u_pad_iovdd_s sg13g2_IOPadIOVdd + FIXED ( 1520000 140000 ) N ;
    - u_pad_iovdd_w sg13g2_IOPadIOVdd + FIXED ( 140000 1136000 ) FW ;
    - u_pad_iovss_e sg13g2_IOPadIOVss + FIXED ( 2167000 1392000 ) W ;
    - u_pad_iovss_n sg13g2_IOPadIOVss + FIXED ( 1008000 2167000 ) FS ;
    - u_pad_iovss_s sg13g2_IOPadIOVss + FIXED ( 1648000 140000 ) N ;
    - u_pad_iovss_w sg13g2_IOPadIOVss + FIXED ( 140000 1008000 ) FW ;
    - u_pad_irq sg13g2_IOPadOut16mA + FIXED ( 1776000 140000 ) N ;
    - u_pad_llr_in_data_0 sg13g2_IOPadIn + FIXED ( 368000 2167000 ) FS ;
    - u_pad_llr_in_data_1 sg13g2_IOPadIn + FIXED ( 496000 2167000 ) FS ;
    - u_pad_llr_in_data_2 sg13g2_IOPadIn + FIXED ( 624000 2167000 ) FS ;
    - u_pad_llr_in_data_3 sg13g2_IOPadIn + FIXED ( 752000 2167000 ) FS ;
    - u_pad_llr_in_data_4 sg13g2_IOPadIn + FIXED ( 880000 2167000 ) FS ;
    - u_pad_llr_in_data_5 sg13g2_IOPadIn + FIXED ( 1520000 2167000 ) FS ;
    - u_pad_llr_in_data_6 sg13g2_IOPadIn + FIXED ( 1648000 2167000 ) FS ;
    - u_pad_llr_in_data_7 sg13g2_IOPadIn + FIXED ( 1776000 2167000 ) FS ;
    - u_pad_llr_in_ready sg13g2_IOPadOut16mA + FIXED ( 2032000 2167000 ) FS ;
    - u_pad_llr_in_valid sg13g2_IOPadIn + FIXED ( 1904000 2167000 ) FS ;
    - u_pad_llr_out_data_0 sg13g2_IOPadOut16mA + FIXED ( 2167000 368000 ) W ;
    - u_pad_llr_out_data_1 sg13g2_IOPadOut16mA + FIXED ( 2167000 496000 ) W ;
    - u_pad_llr_out_data_2 sg13g2_IOPadOut16mA + FIXED ( 2167000 624000 ) W ;
    - u_pad_llr_out_data_3 sg13g2_IOPadOut16mA + FIXED ( 2167000 752000 ) W ;
    - u_pad_llr_out_data_4 sg13g2_IOPadOut16mA + FIXED ( 2167000 880000 ) W ;
    - u_pad_llr_out_data_5 sg13g2_IOPadOut16mA + FIXED ( 2167000 1520000 ) W ;
    - u_pad_llr_out_data_6 sg13g2_IOPadOut16mA + FIXED ( 2167000 1648000 ) W ;
    - u_pad_llr_out_data_7 sg13g2_IOPadOut16mA + FIXED ( 2167000 1776000 ) W ;
    - u_pad_llr_out_ready sg13g2_IOPadIn + FIXED ( 2167000 2032000 ) W ;
    - u_pad_llr_out_valid sg13g2_IOPadOut16mA + FIXED ( 2167000 1904000 ) W ;
    - u_pad_rst_n sg13g2_IOPadIn + FIXED ( 624000 140000 ) N ;
    - u_pad_scan_en sg13g2_IOPadIn + FIXED ( 2032000 140000 ) N ;
    - u_pad_smp_data_0 sg13g2_IOPadIn + FIXED ( 140000 368000 ) FW ;
    - u_pad_smp_data_1 sg13g2_IOPadIn + FIXED ( 140000 496000 ) FW ;
    - u_pad_smp_data_2 sg13g2_IOPadIn + FIXED ( 140000 624000 ) FW ;
    - u_pad_smp_data_3 sg13g2_IOPadIn + FIXED ( 140000 752000 ) FW ;
    - u_pad_smp_data_4 sg13g2_IOPadIn + FIXED ( 140000 880000 ) FW ;
    - u_pad_smp_data_5 sg13g2_IOPadIn + FIXED ( 140000 1520000 ) FW ;
    - u_pad_smp_data_6 sg13g2_IOPadIn + FIXED ( 140000 1648000 ) FW ;
    - u_pad_smp_data_7 sg13g2_IOPadIn + FIXED ( 140000 1776000 ) FW ;
    - u_pad_smp_first sg13g2_IOPadIn + FIXED ( 140000 1904000 ) FW ;
    - u_pad_smp_valid sg13g2_IOPadIn + FIXED ( 140000 2032000 ) FW ;
    - u_pad_spi_cs_n sg13g2_IOPadIn + FIXED ( 1136000 140000 ) N ;
    - u_pad_spi_miso sg13g2_IOPadOut16mA + FIXED ( 1392000 140000 ) N ;
    - u_pad_spi_mosi sg13g2_IOPadIn + FIXED ( 1264000 140000 ) N ;
    - u_pad_spi_sclk sg13g2_IOPadIn + FIXED ( 1008000 140000 ) N ;
    - u_pad_test_mode sg13g2_IOPadIn + FIXED ( 1904000 140000 ) N ;
    - u_pad_vdd_e sg13g2_IOPadVdd + FIXED ( 2167000 1008000 ) W ;
    - u_pad_vdd_n sg13g2_IOPadVdd + FIXED ( 1392000 2167000 ) FS ;
    - u_pad_vdd_s sg13g2_IOPadVdd + FIXED ( 752000 140000 ) N ;
    - u_pad_vdd_w sg13g2_IOPadVdd + FIXED ( 140000 1392000 ) FW ;
    - u_pad_vss_e sg13g2_IOPadVss + FIXED ( 2167000 1136000 ) W ;
    - u_pad_vss_n sg13g2_IOPadVss + FIXED ( 1264000 2167000 ) FS ;
    - u_pad_vss_s sg13g2_IOPadVss + FIXED ( 880000 140000 ) N ;
    - u_pad_vss_w sg13g2_IOPadVss + FIXED ( 140000 1264000 ) FW ;
END COMPONENTS
SPECIALNETS 44 ;
    - IOVDD ( PIN IOVDD ) ( * iovdd ) ( IO_BOND_u_pad_iovdd_w pad ) ( IO_BOND_u_pad_iovdd_s pad ) ( IO_BOND_u_pad_iovdd_e pad ) ( IO_BOND_u_pad_iovdd_n pad ) + USE POWER ;
    - IOVSS ( PIN IOVSS ) ( * iovss ) ( IO_BOND_u_pad_iovss_w pad ) ( IO_BOND_u_pad_iovss_s pad ) ( IO_BOND_u_pad_iovss_e pad ) ( IO_BOND_u_pad_iovss_n pad ) + USE GROUND ;
    - VDD ( PIN VDD ) ( * vdd ) ( IO_BOND_u_pad_vdd_w pad ) ( IO_BOND_u_pad_vdd_s pad ) ( IO_BOND_u_pad_vdd_e pad ) ( IO_BOND_u_pad_vdd_n pad ) ( * VDD ) ( * VDD! ) ( * VDDARRAY! ) + USE POWER ;
    - VSS ( PIN VSS ) ( * vss ) ( IO_BOND_u_pad_vss_w pad ) ( IO_BOND_u_pad_vss_s pad ) ( IO_BOND_u_pad_vss_e pad ) ( IO_BOND_u_pad_vss_n pad ) ( * VSS ) ( * VSS! ) + USE GROUND ;
    - core_clk ( PIN core_clk ) ( u_pad_core_clk pad ) ( IO_BOND_u_pad_core_clk pad ) + USE CLOCK ;
    - io_clk ( PIN io_clk ) ( u_pad_io_clk pad ) ( IO_BOND_u_pad_io_clk pad ) + USE CLOCK ;
    - irq ( PIN irq ) ( u_pad_irq pad ) ( IO_BOND_u_pad_irq pad ) + USE SIGNAL ;
    - llr_in_data[0] ( PIN llr_in_data[0] ) ( u_pad_llr_in_data_0 pad ) ( IO_BOND_u_pad_llr_in_data_0 pad ) + USE SIGNAL ;
    - llr_in_data[1] ( PIN llr_in_data[1] ) ( u_pad_llr_in_data_1 pad ) ( IO_BOND_u_pad_llr_in_data_1 pad ) + USE SIGNAL ;
    - llr_in_data[2] ( PIN llr_in_data[2] ) ( u_pad_llr_in_data_2 pad ) ( IO_BOND_u_pad_llr_in_data_2 pad ) + USE SIGNAL ;
    - llr_in_data[3] ( PIN llr_in_data[3] ) ( u_pad_llr_in_data_3 pad ) ( IO_BOND_u_pad_llr_in_data_3 pad ) + USE SIGNAL ;
    - llr_in_data[4] ( PIN llr_in_data[4] ) ( u_pad_llr_in_data_4 pad ) ( IO_BOND_u_pad_llr_in_data_4 pad ) + USE SIGNAL ;
    - llr_in_data[5] ( PIN llr_in_data[5] ) ( u_pad_llr_in_data_5 pad ) ( IO_BOND_u_pad_llr_in_data_5 pad ) + USE SIGNAL ;
    - llr_in_data[6] ( PIN llr_in_data[6] ) ( u_pad_llr_in_data_6 pad ) ( IO_BOND_u_pad_llr_in_data_6 pad ) + USE SIGNAL ;
    - llr_in_data[7] ( PIN llr_in_data[7] ) ( u_pad_llr_in_data_7 pad ) ( IO_BOND_u_pad_llr_in_data_7 pad ) + USE SIGNAL ;
    - llr_in_ready ( PIN llr_in_ready ) ( u_pad_llr_in_ready pad ) ( IO_BOND_u_pad_llr_in_ready pad ) + USE SIGNAL ;
    - llr_in_valid ( PIN llr_in_valid ) ( u_pad_llr_in_valid pad ) ( IO_BOND_u_pad_llr_in_valid pad ) + USE SIGNAL ;
    - llr_out_data[0] ( PIN llr_out_data[0] ) ( u_pad_llr_out_data_0 pad ) ( IO_BOND_u_pad_llr_out_data_0 pad ) + USE SIGNAL ;
    - llr_out_data[1] ( PIN llr_out_data[1] ) ( u_pad_llr_out_data_1 pad ) ( IO_BOND_u_pad_llr_out_data_1 pad ) + USE SIGNAL ;
    - llr_out_data[2] ( PIN llr_out_data[2] ) ( u_pad_llr_out_data_2 pad ) ( IO_BOND_u_pad_llr_out_data_2 pad ) + USE SIGNAL ;
    - llr_out_data[3] ( PIN llr_out_data[3] ) ( u_pad_llr_out_data_3 pad ) ( IO_BOND_u_pad_llr_out_data_3 pad ) + USE SIGNAL ;
    - llr_out_data[4] ( PIN llr_out_data[4] ) ( u_pad_llr_out_data_4 pad ) ( IO_BOND_u_pad_llr_out_data_4 pad ) + USE SIGNAL ;
    - llr_out_data[5] ( PIN llr_out_data[5] ) ( u_pad_llr_out_data_5 pad ) ( IO_BOND_u_pad_llr_out_data_5 pad ) + USE SIGNAL ;
    - llr_out_data[6] ( PIN llr_out_data[6] ) ( u_pad_llr_out_data_6 pad ) ( IO_BOND_u_pad_llr_out_data_6 pad ) + USE SIGNAL ;
    - llr_out_data[7] ( PIN llr_out_data[7] ) ( u_pad_llr_out_data_7 pad ) ( IO_BOND_u_pad_llr_out_data_7 pad ) + USE SIGNAL ;
    - llr_out_ready ( PIN llr_out_ready ) ( u_pad_llr_out_ready pad ) ( IO_BOND_u_pad_llr_out_ready pad ) + USE SIGNAL ;
    - llr_out_valid ( PIN llr_out_valid ) ( u_pad_llr_out_valid pad ) ( IO_BOND_u_pad_llr_out_valid pad ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_pad_rst_n pad ) ( IO_BOND_u_pad_rst_n pad ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_pad_scan_en pad ) ( IO_BOND_u_pad_scan_en pad ) + USE SIGNAL ;
    - smp_data[0] ( PIN smp_data[0] ) ( u_pad_smp_data_0 pad ) ( IO_BOND_u_pad_smp_data_0 pad ) + USE SIGNAL ;
    - smp_data[1] ( PIN smp_data[1] ) ( u_pad_smp_data_1 pad ) ( IO_BOND_u_pad_smp_data_1 pad ) + USE SIGNAL ;
    - smp_data[2] ( PIN smp_data[2] ) ( u_pad_smp_data_2 pad ) ( IO_BOND_u_pad_smp_data_2 pad ) + USE SIGNAL ;
    - smp_data[3] ( PIN smp_data[3] ) ( u_pad_smp_data_3 pad ) ( IO_BOND_u_pad_smp_data_3 pad ) + USE SIGNAL ;
    - smp_data[4] ( PIN smp_data[4] ) ( u_pad_smp_data_4 pad ) ( IO_BOND_u_pad_smp_data_4 pad ) + USE SIGNAL ;
    - smp_data[5] ( PIN smp_data[5] ) ( u_pad_smp_data_5 pad ) ( IO_BOND_u_pad_smp_data_5 pad ) + USE SIGNAL ;
    - smp_data[6] ( PIN smp_data[6] ) ( u_pad_smp_data_6 pad ) ( IO_BOND_u_pad_smp_data_6 pad ) + USE SIGNAL ;
    - smp_data[7] ( PIN smp_data[7] ) ( u_pad_smp_data_7 pad ) ( IO_BOND_u_pad_smp_data_7 pad ) + USE SIGNAL ;
    - smp_first ( PIN smp_first ) ( u_pad_smp_first pad ) ( IO_BOND_u_pad_smp_first pad ) + USE SIGNAL ;
    - smp_valid ( PIN smp_valid ) ( u_pad_smp_valid pad ) ( IO_BOND_u_pad_smp_valid pad ) + USE SIGNAL ;
    - spi_cs_n ( PIN spi_cs_n ) ( u_pad_spi_cs_n pad ) ( IO_BOND_u_pad_spi_cs_n pad ) + USE SIGNAL ;
    - spi_miso ( PIN spi_miso ) ( u_pad_spi_miso pad ) + USE SIGNAL ;
    - spi_mosi ( PIN spi_mosi ) ( u_pad_spi_mosi pad ) ( IO_BOND_u_pad_spi_mosi pad ) + USE SIGNAL ;
    - spi_sclk ( PIN spi_sclk ) ( u_pad_spi_sclk pad ) ( IO_BOND_u_pad_spi_sclk pad ) + USE CLOCK ;
    - test_mode ( PIN test_mode ) ( u_pad_test_mode pad ) ( IO_BOND_u_pad_test_mode pad ) + USE SIGNAL ;
END SPECIALNETS
END DESIGN
