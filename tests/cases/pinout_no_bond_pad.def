# pinout_ring.def without the bond pad of flash_dq[3], edited by hand
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cld_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2740000 2740000 ) ;
TRACKS X 480 DO 5708 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 6523 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 5708 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 6523 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 5708 STEP 480 LAYER Metal3 ;
TRACKS Y 420 DO 6523 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 5708 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 6523 STEP 420 LAYER Metal4 ;
TRACKS X 480 DO 5708 STEP 480 LAYER Metal5 ;
TRACKS Y 420 DO 6523 STEP 420 LAYER Metal5 ;
TRACKS X 1460 DO 1201 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 1460 DO 1201 STEP 2280 LAYER TopMetal1 ;
TRACKS X 2000 DO 685 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 685 STEP 4000 LAYER TopMetal2 ;
GCELLGRID X 0 DO 380 STEP 7200 ;
GCELLGRID Y 0 DO 380 STEP 7200 ;
VIAS 22 ;
    - via1_2_10000_440_1_24_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 24  ;
    - via2_3_10000_440_1_24_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 24  ;
    - via3_4_10000_440_1_24_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 24  ;
    - via4_5_10000_440_1_24_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 24  ;
    - via5_6_10000_440_1_11_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 590 420  + ROWCOL 1 11  ;
    - via1_2_4000_440_1_10_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 10  ;
    - via2_3_4000_440_1_10_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 10  ;
    - via3_4_4000_440_1_10_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 10  ;
    - via4_5_4000_440_1_10_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 10  ;
    - via5_6_4000_440_1_4_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 530 420  + ROWCOL 1 4  ;
    - via6_7_18000_13330_6_9_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 710 1315 500 1315  + ROWCOL 6 9  ;
    - via6_7_18000_3330_1_9_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 710 1215 500 1215  + ROWCOL 1 9  ;
    - via6_7_18000_20000_10_9_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 710 730 500 730  + ROWCOL 10 9  ;
    - via6_7_10000_10000_5_5_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 630 500 500 630  + ROWCOL 5 5  ;
    - via6_7_10000_13330_6_5_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 630 500 500 1315  + ROWCOL 6 5  ;
    - via6_7_10000_3330_1_5_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 630 500 500 1215  + ROWCOL 1 5  ;
    - via6_7_10000_4000_2_5_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 630 500 500 570  + ROWCOL 2 5  ;
    - via6_7_10000_20000_10_5_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 630 500 500 730  + ROWCOL 10 5  ;
    - via6_7_4000_10000_5_2_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 570 500 500 630  + ROWCOL 5 2  ;
    - via6_7_4000_4000_2_2_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 570 500 500 570  + ROWCOL 2 2  ;
    - via4_5_2810_2000_4_6_480_480 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 110 185 50 185  + ROWCOL 4 6  ;
    - via5_6_4000_2000_1_4_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 790 530 420  + ROWCOL 1 4  ;
END VIAS
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER Metal1 WIDTH 160 SPACING 520
      + LAYER Metal2 WIDTH 200 SPACING 560
      + LAYER Metal3 WIDTH 200 SPACING 440
      + LAYER Metal4 WIDTH 200 SPACING 560
      + LAYER Metal5 WIDTH 200 SPACING 440
      + LAYER TopMetal1 WIDTH 1640 SPACING 1640
      + LAYER TopMetal2 WIDTH 2000 SPACING 4000
    ;
END NONDEFAULTRULES
COMPONENTS 177 ;
    - IO_BOND_u_pad_bist_en bondpad_70x70 + FIXED ( 70000 761000 ) FW ;
    - IO_BOND_u_pad_core_clk bondpad_70x70 + FIXED ( 70000 353000 ) FW ;
    - IO_BOND_u_pad_core_rst_n bondpad_70x70 + FIXED ( 70000 455000 ) FW ;
    - IO_BOND_u_pad_flash_cs_n bondpad_70x70 + FIXED ( 70000 1082000 ) FW ;
    - IO_BOND_u_pad_flash_dq_0 bondpad_70x70 + FIXED ( 70000 1286000 ) FW ;
    - IO_BOND_u_pad_flash_dq_1 bondpad_70x70 + FIXED ( 70000 1388000 ) FW ;
    - IO_BOND_u_pad_flash_dq_2 bondpad_70x70 + FIXED ( 70000 1490000 ) FW ;
    - IO_BOND_u_pad_flash_dq_4 bondpad_70x70 + FIXED ( 70000 1796000 ) FW ;
    - IO_BOND_u_pad_flash_dq_5 bondpad_70x70 + FIXED ( 70000 1898000 ) FW ;
    - IO_BOND_u_pad_flash_dq_6 bondpad_70x70 + FIXED ( 70000 2000000 ) FW ;
    - IO_BOND_u_pad_flash_dq_7 bondpad_70x70 + FIXED ( 70000 2102000 ) FW ;
    - IO_BOND_u_pad_flash_dqs bondpad_70x70 + FIXED ( 70000 1694000 ) FW ;
    - IO_BOND_u_pad_flash_sck bondpad_70x70 + FIXED ( 70000 1184000 ) FW ;
    - IO_BOND_u_pad_host_addr_0 bondpad_70x70 + FIXED ( 2345000 70000 ) N ;
    - IO_BOND_u_pad_host_addr_1 bondpad_70x70 + FIXED ( 2265000 70000 ) N ;
    - IO_BOND_u_pad_host_addr_10 bondpad_70x70 + FIXED ( 1045000 70000 ) N ;
    - IO_BOND_u_pad_host_addr_11 bondpad_70x70 + FIXED ( 965000 70000 ) N ;
    - IO_BOND_u_pad_host_addr_12 bondpad_70x70 + FIXED ( 885000 70000 ) N ;
    - IO_BOND_u_pad_host_addr_13 bondpad_70x70 + FIXED ( 805000 70000 ) N ;
    - IO_BOND_u_pad_host_addr_14 bondpad_70x70 + FIXED ( 725000 70000 ) N ;
    - IO_BOND_u_pad_host_addr_15 bondpad_70x70 + FIXED ( 645000 70000 ) N ;
    - IO_BOND_u_pad_host_addr_16 bondpad_70x70 + FIXED ( 565000 70000 ) N ;
    - IO_BOND_u_pad_host_addr_17 bondpad_70x70 + FIXED ( 485000 70000 ) N ;
    - IO_BOND_u_pad_host_addr_18 bondpad_70x70 + FIXED ( 405000 70000 ) N ;
    - IO_BOND_u_pad_host_addr_19 bondpad_70x70 + FIXED ( 325000 70000 ) N ;
    - IO_BOND_u_pad_host_addr_2 bondpad_70x70 + FIXED ( 2185000 70000 ) N ;
    - IO_BOND_u_pad_host_addr_3 bondpad_70x70 + FIXED ( 2105000 70000 ) N ;
    - IO_BOND_u_pad_host_addr_4 bondpad_70x70 + FIXED ( 2025000 70000 ) N ;
    - IO_BOND_u_pad_host_addr_5 bondpad_70x70 + FIXED ( 1945000 70000 ) N ;
    - IO_BOND_u_pad_host_addr_6 bondpad_70x70 + FIXED ( 1865000 70000 ) N ;
    - IO_BOND_u_pad_host_addr_7 bondpad_70x70 + FIXED ( 1785000 70000 ) N ;
    - IO_BOND_u_pad_host_addr_8 bondpad_70x70 + FIXED ( 1705000 70000 ) N ;
    - IO_BOND_u_pad_host_addr_9 bondpad_70x70 + FIXED ( 1625000 70000 ) N ;
    - IO_BOND_u_pad_host_clk bondpad_70x70 + FIXED ( 1375000 70000 ) N ;
    - IO_BOND_u_pad_host_rclk bondpad_70x70 + FIXED ( 2320000 2600000 ) FS ;
    - IO_BOND_u_pad_host_rdata_0 bondpad_70x70 + FIXED ( 2600000 343000 ) W ;
    - IO_BOND_u_pad_host_rdata_1 bondpad_70x70 + FIXED ( 2600000 436000 ) W ;
    - IO_BOND_u_pad_host_rdata_10 bondpad_70x70 + FIXED ( 2600000 1675000 ) W ;
    - IO_BOND_u_pad_host_rdata_11 bondpad_70x70 + FIXED ( 2600000 1768000 ) W ;
    - IO_BOND_u_pad_host_rdata_12 bondpad_70x70 + FIXED ( 2600000 1861000 ) W ;
    - IO_BOND_u_pad_host_rdata_13 bondpad_70x70 + FIXED ( 2600000 1954000 ) W ;
    - IO_BOND_u_pad_host_rdata_14 bondpad_70x70 + FIXED ( 2600000 2047000 ) W ;
    - IO_BOND_u_pad_host_rdata_15 bondpad_70x70 + FIXED ( 2600000 2140000 ) W ;
    - IO_BOND_u_pad_host_rdata_16 bondpad_70x70 + FIXED ( 2600000 2233000 ) W ;
    - IO_BOND_u_pad_host_rdata_17 bondpad_70x70 + FIXED ( 2600000 2326000 ) W ;
    - IO_BOND_u_pad_host_rdata_18 bondpad_70x70 + FIXED ( 2029000 2600000 ) FS ;
    - IO_BOND_u_pad_host_rdata_19 bondpad_70x70 + FIXED ( 1932000 2600000 ) FS ;
    - IO_BOND_u_pad_host_rdata_2 bondpad_70x70 + FIXED ( 2600000 529000 ) W ;
    - IO_BOND_u_pad_host_rdata_20 bondpad_70x70 + FIXED ( 1835000 2600000 ) FS ;
    - IO_BOND_u_pad_host_rdata_21 bondpad_70x70 + FIXED ( 1738000 2600000 ) FS ;
    - IO_BOND_u_pad_host_rdata_22 bondpad_70x70 + FIXED ( 1432000 2600000 ) FS ;
    - IO_BOND_u_pad_host_rdata_23 bondpad_70x70 + FIXED ( 1335000 2600000 ) FS ;
    - IO_BOND_u_pad_host_rdata_24 bondpad_70x70 + FIXED ( 1238000 2600000 ) FS ;
    - IO_BOND_u_pad_host_rdata_25 bondpad_70x70 + FIXED ( 1141000 2600000 ) FS ;
    - IO_BOND_u_pad_host_rdata_26 bondpad_70x70 + FIXED ( 1044000 2600000 ) FS ;
    - IO_BOND_u_pad_host_rdata_27 bondpad_70x70 + FIXED ( 947000 2600000 ) FS ;
    - IO_BOND_u_pad_host_rdata_28 bondpad_70x70 + FIXED ( 641000 2600000 ) FS ;
    - IO_BOND_u_pad_host_rdata_29 bondpad_70x70 + FIXED ( 544000 2600000 ) FS ;
    - IO_BOND_u_pad_host_rdata_3 bondpad_70x70 + FIXED ( 2600000 622000 ) W ;
    - IO_BOND_u_pad_host_rdata_30 bondpad_70x70 + FIXED ( 447000 2600000 ) FS ;
    - IO_BOND_u_pad_host_rdata_31 bondpad_70x70 + FIXED ( 350000 2600000 ) FS ;
    - IO_BOND_u_pad_host_rdata_4 bondpad_70x70 + FIXED ( 2600000 916000 ) W ;
    - IO_BOND_u_pad_host_rdata_5 bondpad_70x70 + FIXED ( 2600000 1009000 ) W ;
    - IO_BOND_u_pad_host_rdata_6 bondpad_70x70 + FIXED ( 2600000 1102000 ) W ;
    - IO_BOND_u_pad_host_rdata_7 bondpad_70x70 + FIXED ( 2600000 1195000 ) W ;
    - IO_BOND_u_pad_host_rdata_8 bondpad_70x70 + FIXED ( 2600000 1288000 ) W ;
    - IO_BOND_u_pad_host_rdata_9 bondpad_70x70 + FIXED ( 2600000 1582000 ) W ;
    - IO_BOND_u_pad_host_ready bondpad_70x70 + FIXED ( 1545000 70000 ) N ;
    - IO_BOND_u_pad_host_req bondpad_70x70 + FIXED ( 1125000 70000 ) N ;
    - IO_BOND_u_pad_host_rerr bondpad_70x70 + FIXED ( 2126000 2600000 ) FS ;
    - IO_BOND_u_pad_host_rst_n bondpad_70x70 + FIXED ( 1205000 70000 ) N ;
    - IO_BOND_u_pad_host_rvalid bondpad_70x70 + FIXED ( 2223000 2600000 ) FS ;
    - IO_BOND_u_pad_iovdd_east bondpad_70x70 + FIXED ( 2600000 818000 ) W ;
    - IO_BOND_u_pad_iovdd_west bondpad_70x70 + FIXED ( 70000 2209000 ) FW ;
    - IO_BOND_u_pad_iovss_east bondpad_70x70 + FIXED ( 2600000 720000 ) W ;
    - IO_BOND_u_pad_iovss_west bondpad_70x70 + FIXED ( 70000 2316000 ) FW ;
    - IO_BOND_u_pad_scan_en bondpad_70x70 + FIXED ( 70000 659000 ) FW ;
    - IO_BOND_u_pad_test_mode bondpad_70x70 + FIXED ( 70000 557000 ) FW ;
    - IO_BOND_u_pad_vdd_east bondpad_70x70 + FIXED ( 2600000 1484000 ) W ;
    - IO_BOND_u_pad_vdd_north0 bondpad_70x70 + FIXED ( 743000 2600000 ) FS ;
    - IO_BOND_u_pad_vdd_north1 bondpad_70x70 + FIXED ( 1534000 2600000 ) FS ;
    - IO_BOND_u_pad_vdd_south bondpad_70x70 + FIXED ( 1290000 70000 ) N ;
    - IO_BOND_u_pad_vdd_west bondpad_70x70 + FIXED ( 70000 868000 ) FW ;
    - IO_BOND_u_pad_vss_east bondpad_70x70 + FIXED ( 2600000 1386000 ) W ;
    - IO_BOND_u_pad_vss_north0 bondpad_70x70 + FIXED ( 845000 2600000 ) FS ;
    - IO_BOND_u_pad_vss_north1 bondpad_70x70 + FIXED ( 1636000 2600000 ) FS ;
    - IO_BOND_u_pad_vss_south bondpad_70x70 + FIXED ( 1460000 70000 ) N ;
    - IO_BOND_u_pad_vss_west bondpad_70x70 + FIXED ( 70000 975000 ) FW ;
    - u_pad_bist_en sg13g2_IOPadIn + FIXED ( 140000 756000 ) FW ;
    - u_pad_core_clk sg13g2_IOPadIn + FIXED ( 140000 348000 ) FW ;
    - u_pad_core_rst_n sg13g2_IOPadIn + FIXED ( 140000 450000 ) FW ;
    - u_pad_flash_cs_n sg13g2_IOPadOut16mA + FIXED ( 140000 1077000 ) FW ;
    - u_pad_flash_dq_0 sg13g2_IOPadInOut16mA + FIXED ( 140000 1281000 ) FW ;
    - u_pad_flash_dq_1 sg13g2_IOPadInOut16mA + FIXED ( 140000 1383000 ) FW ;
    - u_pad_flash_dq_2 sg13g2_IOPadInOut16mA + FIXED ( 140000 1485000 ) FW ;
    - u_pad_flash_dq_3 sg13g2_IOPadInOut16mA + FIXED ( 140000 1587000 ) FW ;
    - u_pad_flash_dq_4 sg13g2_IOPadInOut16mA + FIXED ( 140000 1791000 ) FW ;
    - u_pad_flash_dq_5 sg13g2_IOPadInOut16mA + FIXED ( 140000 1893000 ) FW ;
    - u_pad_flash_dq_6 sg13g2_IOPadInOut16mA + FIXED ( 140000 1995000 ) FW ;
    - u_pad_flash_dq_7 sg13g2_IOPadInOut16mA + FIXED ( 140000 2097000 ) FW ;
    - u_pad_flash_dqs sg13g2_IOPadIn + FIXED ( 140000 1689000 ) FW ;
    - u_pad_flash_sck sg13g2_IOPadOut16mA + FIXED ( 140000 1179000 ) FW ;
    - u_pad_host_addr_0 sg13g2_IOPadIn + FIXED ( 2340000 140000 ) N ;
    - u_pad_host_addr_1 sg13g2_IOPadIn + FIXED ( 2260000 140000 ) N ;
    - u_pad_host_addr_10 sg13g2_IOPadIn + FIXED ( 1040000 140000 ) N ;
    - u_pad_host_addr_11 sg13g2_IOPadIn + FIXED ( 960000 140000 ) N ;
    - u_pad_host_addr_12 sg13g2_IOPadIn + FIXED ( 880000 140000 ) N ;
    - u_pad_host_addr_13 sg13g2_IOPadIn + FIXED ( 800000 140000 ) N ;
    - u_pad_host_addr_14 sg13g2_IOPadIn + FIXED ( 720000 140000 ) N ;
    - u_pad_host_addr_15 sg13g2_IOPadIn + FIXED ( 640000 140000 ) N ;
    - u_pad_host_addr_16 sg13g2_IOPadIn + FIXED ( 560000 140000 ) N ;
    - u_pad_host_addr_17 sg13g2_IOPadIn + FIXED ( 480000 140000 ) N ;
    - u_pad_host_addr_18 sg13g2_IOPadIn + FIXED ( 400000 140000 ) N ;
    - u_pad_host_addr_19 sg13g2_IOPadIn + FIXED ( 320000 140000 ) N ;
    - u_pad_host_addr_2 sg13g2_IOPadIn + FIXED ( 2180000 140000 ) N ;
    - u_pad_host_addr_3 sg13g2_IOPadIn + FIXED ( 2100000 140000 ) N ;
    - u_pad_host_addr_4 sg13g2_IOPadIn + FIXED ( 2020000 140000 ) N ;
    - u_pad_host_addr_5 sg13g2_IOPadIn + FIXED ( 1940000 140000 ) N ;
    - u_pad_host_addr_6 sg13g2_IOPadIn + FIXED ( 1860000 140000 ) N ;
    - u_pad_host_addr_7 sg13g2_IOPadIn + FIXED ( 1780000 140000 ) N ;
    - u_pad_host_addr_8 sg13g2_IOPadIn + FIXED ( 1700000 140000 ) N ;
    - u_pad_host_addr_9 sg13g2_IOPadIn + FIXED ( 1620000 140000 ) N ;
    - u_pad_host_clk sg13g2_IOPadIn + FIXED ( 1370000 140000 ) N ;
    - u_pad_host_rclk sg13g2_IOPadOut16mA + FIXED ( 2315000 2420000 ) FS ;
    - u_pad_host_rdata_0 sg13g2_IOPadOut16mA + FIXED ( 2420000 338000 ) W ;
    - u_pad_host_rdata_1 sg13g2_IOPadOut16mA + FIXED ( 2420000 431000 ) W ;
    - u_pad_host_rdata_10 sg13g2_IOPadOut16mA + FIXED ( 2420000 1670000 ) W ;
    - u_pad_host_rdata_11 sg13g2_IOPadOut16mA + FIXED ( 2420000 1763000 ) W ;
    - u_pad_host_rdata_12 sg13g2_IOPadOut16mA + FIXED ( 2420000 1856000 ) W ;
    - u_pad_host_rdata_13 sg13g2_IOPadOut16mA + FIXED ( 2420000 1949000 ) W ;
    - u_pad_host_rdata_14 sg13g2_IOPadOut16mA + FIXED ( 2420000 2042000 ) W ;
    - u_pad_host_rdata_15 sg13g2_IOPadOut16mA + FIXED ( 2420000 2135000 ) W ;
    - u_pad_host_rdata_16 sg13g2_IOPadOut16mA + FIXED ( 2420000 2228000 ) W ;
    - u_pad_host_rdata_17 sg13g2_IOPadOut16mA + FIXED ( 2420000 2321000 ) W ;
    - u_pad_host_rdata_18 sg13g2_IOPadOut16mA + FIXED ( 2024000 2420000 ) FS ;
    - u_pad_host_rdata_19 sg13g2_IOPadOut16mA + FIXED ( 1927000 2420000 ) FS ;
    - u_pad_host_rdata_2 sg13g2_IOPadOut16mA + FIXED ( 2420000 524000 ) W ;
    - u_pad_host_rdata_20 sg13g2_IOPadOut16mA + FIXED ( 1830000 2420000 ) FS ;
    - u_pad_host_rdata_21 sg13g2_IOPadOut16mA + FIXED ( 1733000 2420000 ) FS ;
    - u_pad_host_rdata_22 sg13g2_IOPadOut16mA + FIXED ( 1427000 2420000 ) FS ;
    - u_pad_host_rdata_23 sg13g2_IOPadOut16mA + FIXED ( 1330000 2420000 ) FS ;
    - u_pad_host_rdata_24 sg13g2_IOPadOut16mA + FIXED ( 1233000 2420000 ) FS ;
    - u_pad_host_rdata_25 sg13g2_IOPadOut16mA + FIXED ( 1136000 2420000 ) FS ;
    - u_pad_host_rdata_26 sg13g2_IOPadOut16mA + FIXED ( 1039000 2420000 ) FS ;
    - u_pad_host_rdata_27 sg13g2_IOPadOut16mA + FIXED ( 942000 2420000 ) FS ;
    - u_pad_host_rdata_28 sg13g2_IOPadOut16mA + FIXED ( 636000 2420000 ) FS ;
    - u_pad_host_rdata_29 sg13g2_IOPadOut16mA + FIXED ( 539000 2420000 ) FS ;
    - u_pad_host_rdata_3 sg13g2_IOPadOut16mA + FIXED ( 2420000 617000 ) W ;
    - u_pad_host_rdata_30 sg13g2_IOPadOut16mA + FIXED ( 442000 2420000 ) FS ;
    - u_pad_host_rdata_31 sg13g2_IOPadOut16mA + FIXED ( 345000 2420000 ) FS ;
    - u_pad_host_rdata_4 sg13g2_IOPadOut16mA + FIXED ( 2420000 911000 ) W ;
    - u_pad_host_rdata_5 sg13g2_IOPadOut16mA + FIXED ( 2420000 1004000 ) W ;
    - u_pad_host_rdata_6 sg13g2_IOPadOut16mA + FIXED ( 2420000 1097000 ) W ;
    - u_pad_host_rdata_7 sg13g2_IOPadOut16mA + FIXED ( 2420000 1190000 ) W ;
    - u_pad_host_rdata_8 sg13g2_IOPadOut16mA + FIXED ( 2420000 1283000 ) W ;
    - u_pad_host_rdata_9 sg13g2_IOPadOut16mA + FIXED ( 2420000 1577000 ) W ;
    - u_pad_host_ready sg13g2_IOPadOut16mA + FIXED ( 1540000 140000 ) N ;
    - u_pad_host_req sg13g2_IOPadIn + FIXED ( 1120000 140000 ) N ;
    - u_pad_host_rerr sg13g2_IOPadOut16mA + FIXED ( 2121000 2420000 ) FS ;
    - u_pad_host_rst_n sg13g2_IOPadIn + FIXED ( 1200000 140000 ) N ;
    - u_pad_host_rvalid sg13g2_IOPadOut16mA + FIXED ( 2218000 2420000 ) FS ;
    - u_pad_iovdd_east sg13g2_IOPadIOVdd + FIXED ( 2420000 813000 ) W ;
    - u_pad_iovdd_west sg13g2_IOPadIOVdd + FIXED ( 140000 2204000 ) FW ;
    - u_pad_iovss_east sg13g2_IOPadIOVss + FIXED ( 2420000 715000 ) W ;
    - u_pad_iovss_west sg13g2_IOPadIOVss + FIXED ( 140000 2311000 ) FW ;
    - u_pad_scan_en sg13g2_IOPadIn + FIXED ( 140000 654000 ) FW ;
    - u_pad_test_mode sg13g2_IOPadIn + FIXED ( 140000 552000 ) FW ;
    - u_pad_vdd_east sg13g2_IOPadVdd + FIXED ( 2420000 1479000 ) W ;
    - u_pad_vdd_north0 sg13g2_IOPadVdd + FIXED ( 738000 2420000 ) FS ;
    - u_pad_vdd_north1 sg13g2_IOPadVdd + FIXED ( 1529000 2420000 ) FS ;
    - u_pad_vdd_south sg13g2_IOPadVdd + FIXED ( 1285000 140000 ) N ;
    - u_pad_vdd_west sg13g2_IOPadVdd + FIXED ( 140000 863000 ) FW ;
    - u_pad_vss_east sg13g2_IOPadVss + FIXED ( 2420000 1381000 ) W ;
    - u_pad_vss_north0 sg13g2_IOPadVss + FIXED ( 840000 2420000 ) FS ;
    - u_pad_vss_north1 sg13g2_IOPadVss + FIXED ( 1631000 2420000 ) FS ;
    - u_pad_vss_south sg13g2_IOPadVss + FIXED ( 1455000 140000 ) N ;
    - u_pad_vss_west sg13g2_IOPadVss + FIXED ( 140000 970000 ) FW ;
END COMPONENTS
PINS 79 ;
    - IOVDD + NET IOVDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 2244000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2635000 853000 ) N ;
    - IOVSS + NET IOVSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 2351000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2635000 755000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 903000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1325000 105000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1569000 2635000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 778000 2635000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2635000 1519000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 1010000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1495000 105000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1671000 2635000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 880000 2635000 ) N
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 2635000 1421000 ) N ;
    - bist_en + NET bist_en + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 796000 ) N ;
    - core_clk + NET core_clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 388000 ) N ;
    - core_rst_n + NET core_rst_n + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 490000 ) N ;
    - flash_cs_n + NET flash_cs_n + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1117000 ) N ;
    - flash_dq[0] + NET flash_dq[0] + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1321000 ) N ;
    - flash_dq[1] + NET flash_dq[1] + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1423000 ) N ;
    - flash_dq[2] + NET flash_dq[2] + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1525000 ) N ;
    - flash_dq[3] + NET flash_dq[3] + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1627000 ) N ;
    - flash_dq[4] + NET flash_dq[4] + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1831000 ) N ;
    - flash_dq[5] + NET flash_dq[5] + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1933000 ) N ;
    - flash_dq[6] + NET flash_dq[6] + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 2035000 ) N ;
    - flash_dq[7] + NET flash_dq[7] + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 2137000 ) N ;
    - flash_dqs + NET flash_dqs + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1729000 ) N ;
    - flash_sck + NET flash_sck + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 1219000 ) N ;
    - host_addr[0] + NET host_addr[0] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 2380000 141500 ) N ;
    - host_addr[10] + NET host_addr[10] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1080000 141500 ) N ;
    - host_addr[11] + NET host_addr[11] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1000000 141500 ) N ;
    - host_addr[12] + NET host_addr[12] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 920000 141500 ) N ;
    - host_addr[13] + NET host_addr[13] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 840000 141500 ) N ;
    - host_addr[14] + NET host_addr[14] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 760000 141500 ) N ;
    - host_addr[15] + NET host_addr[15] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 680000 141500 ) N ;
    - host_addr[16] + NET host_addr[16] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 600000 141500 ) N ;
    - host_addr[17] + NET host_addr[17] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 520000 141500 ) N ;
    - host_addr[18] + NET host_addr[18] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 440000 141500 ) N ;
    - host_addr[19] + NET host_addr[19] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 360000 141500 ) N ;
    - host_addr[1] + NET host_addr[1] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 2300000 141500 ) N ;
    - host_addr[2] + NET host_addr[2] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 2220000 141500 ) N ;
    - host_addr[3] + NET host_addr[3] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 2140000 141500 ) N ;
    - host_addr[4] + NET host_addr[4] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 2060000 141500 ) N ;
    - host_addr[5] + NET host_addr[5] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1980000 141500 ) N ;
    - host_addr[6] + NET host_addr[6] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1900000 141500 ) N ;
    - host_addr[7] + NET host_addr[7] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1820000 141500 ) N ;
    - host_addr[8] + NET host_addr[8] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1740000 141500 ) N ;
    - host_addr[9] + NET host_addr[9] + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1660000 141500 ) N ;
    - host_clk + NET host_clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1410000 141500 ) N ;
    - host_rclk + NET host_rclk + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 2355000 2598500 ) N ;
    - host_rdata[0] + NET host_rdata[0] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2598500 378000 ) N ;
    - host_rdata[10] + NET host_rdata[10] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2598500 1710000 ) N ;
    - host_rdata[11] + NET host_rdata[11] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2598500 1803000 ) N ;
    - host_rdata[12] + NET host_rdata[12] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2598500 1896000 ) N ;
    - host_rdata[13] + NET host_rdata[13] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2598500 1989000 ) N ;
    - host_rdata[14] + NET host_rdata[14] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2598500 2082000 ) N ;
    - host_rdata[15] + NET host_rdata[15] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2598500 2175000 ) N ;
    - host_rdata[16] + NET host_rdata[16] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2598500 2268000 ) N ;
    - host_rdata[17] + NET host_rdata[17] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2598500 2361000 ) N ;
    - host_rdata[18] + NET host_rdata[18] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 2064000 2598500 ) N ;
    - host_rdata[19] + NET host_rdata[19] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1967000 2598500 ) N ;
    - host_rdata[1] + NET host_rdata[1] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2598500 471000 ) N ;
    - host_rdata[20] + NET host_rdata[20] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1870000 2598500 ) N ;
    - host_rdata[21] + NET host_rdata[21] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1773000 2598500 ) N ;
    - host_rdata[22] + NET host_rdata[22] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1467000 2598500 ) N ;
    - host_rdata[23] + NET host_rdata[23] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1370000 2598500 ) N ;
    - host_rdata[24] + NET host_rdata[24] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1273000 2598500 ) N ;
    - host_rdata[25] + NET host_rdata[25] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1176000 2598500 ) N ;
    - host_rdata[26] + NET host_rdata[26] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1079000 2598500 ) N ;
    - host_rdata[27] + NET host_rdata[27] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 982000 2598500 ) N ;
    - host_rdata[28] + NET host_rdata[28] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 676000 2598500 ) N ;
    - host_rdata[29] + NET host_rdata[29] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 579000 2598500 ) N ;
    - host_rdata[2] + NET host_rdata[2] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2598500 564000 ) N ;
    - host_rdata[30] + NET host_rdata[30] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 482000 2598500 ) N ;
    - host_rdata[31] + NET host_rdata[31] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 385000 2598500 ) N ;
    - host_rdata[3] + NET host_rdata[3] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2598500 657000 ) N ;
    - host_rdata[4] + NET host_rdata[4] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2598500 951000 ) N ;
    - host_rdata[5] + NET host_rdata[5] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2598500 1044000 ) N ;
    - host_rdata[6] + NET host_rdata[6] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2598500 1137000 ) N ;
    - host_rdata[7] + NET host_rdata[7] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2598500 1230000 ) N ;
    - host_rdata[8] + NET host_rdata[8] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2598500 1323000 ) N ;
    - host_rdata[9] + NET host_rdata[9] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 2598500 1617000 ) N ;
    - host_ready + NET host_ready + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1580000 141500 ) N ;
    - host_req + NET host_req + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1160000 141500 ) N ;
    - host_rerr + NET host_rerr + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 2161000 2598500 ) N ;
    - host_rst_n + NET host_rst_n + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1240000 141500 ) N ;
    - host_rvalid + NET host_rvalid + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 2258000 2598500 ) N ;
    - scan_en + NET scan_en + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 694000 ) N ;
    - test_mode + NET test_mode + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1500 -35000 ) ( 1500 35000 )
        + FIXED ( 141500 592000 ) N ;
END PINS
SPECIALNETS 79 ;
    - IOVDD ( PIN IOVDD ) ( * iovdd ) ( IO_BOND_u_pad_iovdd_east pad ) ( IO_BOND_u_pad_iovdd_west pad ) + USE POWER ;
    - IOVSS ( PIN IOVSS ) ( * iovss ) ( IO_BOND_u_pad_iovss_east pad ) ( IO_BOND_u_pad_iovss_west pad ) + USE GROUND ;
    - VDD ( PIN VDD ) ( * vdd ) ( IO_BOND_u_pad_vdd_east pad ) ( IO_BOND_u_pad_vdd_north0 pad ) ( IO_BOND_u_pad_vdd_north1 pad ) ( IO_BOND_u_pad_vdd_south pad ) ( IO_BOND_u_pad_vdd_west pad ) + USE POWER ;
    - VSS ( PIN VSS ) ( * vss ) ( IO_BOND_u_pad_vss_east pad ) ( IO_BOND_u_pad_vss_north0 pad ) ( IO_BOND_u_pad_vss_north1 pad ) ( IO_BOND_u_pad_vss_south pad ) ( IO_BOND_u_pad_vss_west pad ) + USE GROUND ;
    - bist_en ( PIN bist_en ) ( u_pad_bist_en pad ) ( IO_BOND_u_pad_bist_en pad ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_pad_core_clk pad ) ( IO_BOND_u_pad_core_clk pad ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) ( u_pad_core_rst_n pad ) ( IO_BOND_u_pad_core_rst_n pad ) + USE SIGNAL ;
    - flash_cs_n ( PIN flash_cs_n ) ( u_pad_flash_cs_n pad ) ( IO_BOND_u_pad_flash_cs_n pad ) + USE SIGNAL ;
    - flash_dq[0] ( PIN flash_dq[0] ) ( u_pad_flash_dq_0 pad ) ( IO_BOND_u_pad_flash_dq_0 pad ) + USE SIGNAL ;
    - flash_dq[1] ( PIN flash_dq[1] ) ( u_pad_flash_dq_1 pad ) ( IO_BOND_u_pad_flash_dq_1 pad ) + USE SIGNAL ;
    - flash_dq[2] ( PIN flash_dq[2] ) ( u_pad_flash_dq_2 pad ) ( IO_BOND_u_pad_flash_dq_2 pad ) + USE SIGNAL ;
    - flash_dq[3] ( PIN flash_dq[3] ) ( u_pad_flash_dq_3 pad ) + USE SIGNAL ;
    - flash_dq[4] ( PIN flash_dq[4] ) ( u_pad_flash_dq_4 pad ) ( IO_BOND_u_pad_flash_dq_4 pad ) + USE SIGNAL ;
    - flash_dq[5] ( PIN flash_dq[5] ) ( u_pad_flash_dq_5 pad ) ( IO_BOND_u_pad_flash_dq_5 pad ) + USE SIGNAL ;
    - flash_dq[6] ( PIN flash_dq[6] ) ( u_pad_flash_dq_6 pad ) ( IO_BOND_u_pad_flash_dq_6 pad ) + USE SIGNAL ;
    - flash_dq[7] ( PIN flash_dq[7] ) ( u_pad_flash_dq_7 pad ) ( IO_BOND_u_pad_flash_dq_7 pad ) + USE SIGNAL ;
    - flash_dqs ( PIN flash_dqs ) ( u_pad_flash_dqs pad ) ( IO_BOND_u_pad_flash_dqs pad ) + USE SIGNAL ;
    - flash_sck ( PIN flash_sck ) ( u_pad_flash_sck pad ) ( IO_BOND_u_pad_flash_sck pad ) + USE SIGNAL ;
    - host_addr[0] ( PIN host_addr[0] ) ( u_pad_host_addr_0 pad ) ( IO_BOND_u_pad_host_addr_0 pad ) + USE SIGNAL ;
    - host_addr[10] ( PIN host_addr[10] ) ( u_pad_host_addr_10 pad ) ( IO_BOND_u_pad_host_addr_10 pad ) + USE SIGNAL ;
    - host_addr[11] ( PIN host_addr[11] ) ( u_pad_host_addr_11 pad ) ( IO_BOND_u_pad_host_addr_11 pad ) + USE SIGNAL ;
    - host_addr[12] ( PIN host_addr[12] ) ( u_pad_host_addr_12 pad ) ( IO_BOND_u_pad_host_addr_12 pad ) + USE SIGNAL ;
    - host_addr[13] ( PIN host_addr[13] ) ( u_pad_host_addr_13 pad ) ( IO_BOND_u_pad_host_addr_13 pad ) + USE SIGNAL ;
    - host_addr[14] ( PIN host_addr[14] ) ( u_pad_host_addr_14 pad ) ( IO_BOND_u_pad_host_addr_14 pad ) + USE SIGNAL ;
    - host_addr[15] ( PIN host_addr[15] ) ( u_pad_host_addr_15 pad ) ( IO_BOND_u_pad_host_addr_15 pad ) + USE SIGNAL ;
    - host_addr[16] ( PIN host_addr[16] ) ( u_pad_host_addr_16 pad ) ( IO_BOND_u_pad_host_addr_16 pad ) + USE SIGNAL ;
    - host_addr[17] ( PIN host_addr[17] ) ( u_pad_host_addr_17 pad ) ( IO_BOND_u_pad_host_addr_17 pad ) + USE SIGNAL ;
    - host_addr[18] ( PIN host_addr[18] ) ( u_pad_host_addr_18 pad ) ( IO_BOND_u_pad_host_addr_18 pad ) + USE SIGNAL ;
    - host_addr[19] ( PIN host_addr[19] ) ( u_pad_host_addr_19 pad ) ( IO_BOND_u_pad_host_addr_19 pad ) + USE SIGNAL ;
    - host_addr[1] ( PIN host_addr[1] ) ( u_pad_host_addr_1 pad ) ( IO_BOND_u_pad_host_addr_1 pad ) + USE SIGNAL ;
    - host_addr[2] ( PIN host_addr[2] ) ( u_pad_host_addr_2 pad ) ( IO_BOND_u_pad_host_addr_2 pad ) + USE SIGNAL ;
    - host_addr[3] ( PIN host_addr[3] ) ( u_pad_host_addr_3 pad ) ( IO_BOND_u_pad_host_addr_3 pad ) + USE SIGNAL ;
    - host_addr[4] ( PIN host_addr[4] ) ( u_pad_host_addr_4 pad ) ( IO_BOND_u_pad_host_addr_4 pad ) + USE SIGNAL ;
    - host_addr[5] ( PIN host_addr[5] ) ( u_pad_host_addr_5 pad ) ( IO_BOND_u_pad_host_addr_5 pad ) + USE SIGNAL ;
    - host_addr[6] ( PIN host_addr[6] ) ( u_pad_host_addr_6 pad ) ( IO_BOND_u_pad_host_addr_6 pad ) + USE SIGNAL ;
    - host_addr[7] ( PIN host_addr[7] ) ( u_pad_host_addr_7 pad ) ( IO_BOND_u_pad_host_addr_7 pad ) + USE SIGNAL ;
    - host_addr[8] ( PIN host_addr[8] ) ( u_pad_host_addr_8 pad ) ( IO_BOND_u_pad_host_addr_8 pad ) + USE SIGNAL ;
    - host_addr[9] ( PIN host_addr[9] ) ( u_pad_host_addr_9 pad ) ( IO_BOND_u_pad_host_addr_9 pad ) + USE SIGNAL ;
    - host_clk ( PIN host_clk ) ( u_pad_host_clk pad ) ( IO_BOND_u_pad_host_clk pad ) + USE SIGNAL ;
    - host_rclk ( PIN host_rclk ) ( u_pad_host_rclk pad ) ( IO_BOND_u_pad_host_rclk pad ) + USE SIGNAL ;
    - host_rdata[0] ( PIN host_rdata[0] ) ( u_pad_host_rdata_0 pad ) ( IO_BOND_u_pad_host_rdata_0 pad ) + USE SIGNAL ;
    - host_rdata[10] ( PIN host_rdata[10] ) ( u_pad_host_rdata_10 pad ) ( IO_BOND_u_pad_host_rdata_10 pad ) + USE SIGNAL ;
    - host_rdata[11] ( PIN host_rdata[11] ) ( u_pad_host_rdata_11 pad ) ( IO_BOND_u_pad_host_rdata_11 pad ) + USE SIGNAL ;
    - host_rdata[12] ( PIN host_rdata[12] ) ( u_pad_host_rdata_12 pad ) ( IO_BOND_u_pad_host_rdata_12 pad ) + USE SIGNAL ;
    - host_rdata[13] ( PIN host_rdata[13] ) ( u_pad_host_rdata_13 pad ) ( IO_BOND_u_pad_host_rdata_13 pad ) + USE SIGNAL ;
    - host_rdata[14] ( PIN host_rdata[14] ) ( u_pad_host_rdata_14 pad ) ( IO_BOND_u_pad_host_rdata_14 pad ) + USE SIGNAL ;
    - host_rdata[15] ( PIN host_rdata[15] ) ( u_pad_host_rdata_15 pad ) ( IO_BOND_u_pad_host_rdata_15 pad ) + USE SIGNAL ;
    - host_rdata[16] ( PIN host_rdata[16] ) ( u_pad_host_rdata_16 pad ) ( IO_BOND_u_pad_host_rdata_16 pad ) + USE SIGNAL ;
    - host_rdata[17] ( PIN host_rdata[17] ) ( u_pad_host_rdata_17 pad ) ( IO_BOND_u_pad_host_rdata_17 pad ) + USE SIGNAL ;
    - host_rdata[18] ( PIN host_rdata[18] ) ( u_pad_host_rdata_18 pad ) ( IO_BOND_u_pad_host_rdata_18 pad ) + USE SIGNAL ;
    - host_rdata[19] ( PIN host_rdata[19] ) ( u_pad_host_rdata_19 pad ) ( IO_BOND_u_pad_host_rdata_19 pad ) + USE SIGNAL ;
    - host_rdata[1] ( PIN host_rdata[1] ) ( u_pad_host_rdata_1 pad ) ( IO_BOND_u_pad_host_rdata_1 pad ) + USE SIGNAL ;
    - host_rdata[20] ( PIN host_rdata[20] ) ( u_pad_host_rdata_20 pad ) ( IO_BOND_u_pad_host_rdata_20 pad ) + USE SIGNAL ;
    - host_rdata[21] ( PIN host_rdata[21] ) ( u_pad_host_rdata_21 pad ) ( IO_BOND_u_pad_host_rdata_21 pad ) + USE SIGNAL ;
    - host_rdata[22] ( PIN host_rdata[22] ) ( u_pad_host_rdata_22 pad ) ( IO_BOND_u_pad_host_rdata_22 pad ) + USE SIGNAL ;
    - host_rdata[23] ( PIN host_rdata[23] ) ( u_pad_host_rdata_23 pad ) ( IO_BOND_u_pad_host_rdata_23 pad ) + USE SIGNAL ;
    - host_rdata[24] ( PIN host_rdata[24] ) ( u_pad_host_rdata_24 pad ) ( IO_BOND_u_pad_host_rdata_24 pad ) + USE SIGNAL ;
    - host_rdata[25] ( PIN host_rdata[25] ) ( u_pad_host_rdata_25 pad ) ( IO_BOND_u_pad_host_rdata_25 pad ) + USE SIGNAL ;
    - host_rdata[26] ( PIN host_rdata[26] ) ( u_pad_host_rdata_26 pad ) ( IO_BOND_u_pad_host_rdata_26 pad ) + USE SIGNAL ;
    - host_rdata[27] ( PIN host_rdata[27] ) ( u_pad_host_rdata_27 pad ) ( IO_BOND_u_pad_host_rdata_27 pad ) + USE SIGNAL ;
    - host_rdata[28] ( PIN host_rdata[28] ) ( u_pad_host_rdata_28 pad ) ( IO_BOND_u_pad_host_rdata_28 pad ) + USE SIGNAL ;
    - host_rdata[29] ( PIN host_rdata[29] ) ( u_pad_host_rdata_29 pad ) ( IO_BOND_u_pad_host_rdata_29 pad ) + USE SIGNAL ;
    - host_rdata[2] ( PIN host_rdata[2] ) ( u_pad_host_rdata_2 pad ) ( IO_BOND_u_pad_host_rdata_2 pad ) + USE SIGNAL ;
    - host_rdata[30] ( PIN host_rdata[30] ) ( u_pad_host_rdata_30 pad ) ( IO_BOND_u_pad_host_rdata_30 pad ) + USE SIGNAL ;
    - host_rdata[31] ( PIN host_rdata[31] ) ( u_pad_host_rdata_31 pad ) ( IO_BOND_u_pad_host_rdata_31 pad ) + USE SIGNAL ;
    - host_rdata[3] ( PIN host_rdata[3] ) ( u_pad_host_rdata_3 pad ) ( IO_BOND_u_pad_host_rdata_3 pad ) + USE SIGNAL ;
    - host_rdata[4] ( PIN host_rdata[4] ) ( u_pad_host_rdata_4 pad ) ( IO_BOND_u_pad_host_rdata_4 pad ) + USE SIGNAL ;
    - host_rdata[5] ( PIN host_rdata[5] ) ( u_pad_host_rdata_5 pad ) ( IO_BOND_u_pad_host_rdata_5 pad ) + USE SIGNAL ;
    - host_rdata[6] ( PIN host_rdata[6] ) ( u_pad_host_rdata_6 pad ) ( IO_BOND_u_pad_host_rdata_6 pad ) + USE SIGNAL ;
    - host_rdata[7] ( PIN host_rdata[7] ) ( u_pad_host_rdata_7 pad ) ( IO_BOND_u_pad_host_rdata_7 pad ) + USE SIGNAL ;
    - host_rdata[8] ( PIN host_rdata[8] ) ( u_pad_host_rdata_8 pad ) ( IO_BOND_u_pad_host_rdata_8 pad ) + USE SIGNAL ;
    - host_rdata[9] ( PIN host_rdata[9] ) ( u_pad_host_rdata_9 pad ) ( IO_BOND_u_pad_host_rdata_9 pad ) + USE SIGNAL ;
    - host_ready ( PIN host_ready ) ( u_pad_host_ready pad ) ( IO_BOND_u_pad_host_ready pad ) + USE SIGNAL ;
    - host_req ( PIN host_req ) ( u_pad_host_req pad ) ( IO_BOND_u_pad_host_req pad ) + USE SIGNAL ;
    - host_rerr ( PIN host_rerr ) ( u_pad_host_rerr pad ) ( IO_BOND_u_pad_host_rerr pad ) + USE SIGNAL ;
    - host_rst_n ( PIN host_rst_n ) ( u_pad_host_rst_n pad ) ( IO_BOND_u_pad_host_rst_n pad ) + USE SIGNAL ;
    - host_rvalid ( PIN host_rvalid ) ( u_pad_host_rvalid pad ) ( IO_BOND_u_pad_host_rvalid pad ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_pad_scan_en pad ) ( IO_BOND_u_pad_scan_en pad ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_pad_test_mode pad ) ( IO_BOND_u_pad_test_mode pad ) + USE SIGNAL ;
END SPECIALNETS
NETS 85 ;
    - _00553_ ( u_pad_flash_dq_0 p2c ) + USE SIGNAL ;
    - _00554_ ( u_pad_flash_dq_1 p2c ) + USE SIGNAL ;
    - _00555_ ( u_pad_flash_dq_2 p2c ) + USE SIGNAL ;
    - _00556_ ( u_pad_flash_dq_3 p2c ) + USE SIGNAL ;
    - _00557_ ( u_pad_flash_dq_4 p2c ) + USE SIGNAL ;
    - _00558_ ( u_pad_flash_dq_5 p2c ) + USE SIGNAL ;
    - _00559_ ( u_pad_flash_dq_6 p2c ) + USE SIGNAL ;
    - _00560_ ( u_pad_flash_dq_7 p2c ) + USE SIGNAL ;
    - _00562_ ( u_pad_core_clk p2c ) + USE SIGNAL ;
    - _00563_ ( u_pad_test_mode p2c ) + USE SIGNAL ;
    - _00565_ ( u_pad_host_addr_0 p2c ) + USE SIGNAL ;
    - _00566_ ( u_pad_host_addr_1 p2c ) + USE SIGNAL ;
    - _00567_ ( u_pad_host_addr_2 p2c ) + USE SIGNAL ;
    - _00568_ ( u_pad_host_addr_3 p2c ) + USE SIGNAL ;
    - _00569_ ( u_pad_host_addr_4 p2c ) + USE SIGNAL ;
    - _00570_ ( u_pad_host_addr_5 p2c ) + USE SIGNAL ;
    - _00571_ ( u_pad_host_addr_6 p2c ) + USE SIGNAL ;
    - _00572_ ( u_pad_host_addr_7 p2c ) + USE SIGNAL ;
    - _00573_ ( u_pad_host_addr_8 p2c ) + USE SIGNAL ;
    - _00574_ ( u_pad_host_addr_9 p2c ) + USE SIGNAL ;
    - _00575_ ( u_pad_host_addr_10 p2c ) + USE SIGNAL ;
    - _00576_ ( u_pad_host_addr_11 p2c ) + USE SIGNAL ;
    - _00577_ ( u_pad_host_addr_12 p2c ) + USE SIGNAL ;
    - _00578_ ( u_pad_host_addr_13 p2c ) + USE SIGNAL ;
    - _00579_ ( u_pad_host_addr_14 p2c ) + USE SIGNAL ;
    - _00580_ ( u_pad_host_addr_15 p2c ) + USE SIGNAL ;
    - _00581_ ( u_pad_host_addr_16 p2c ) + USE SIGNAL ;
    - _00582_ ( u_pad_host_addr_17 p2c ) + USE SIGNAL ;
    - _00583_ ( u_pad_host_addr_18 p2c ) + USE SIGNAL ;
    - _00584_ ( u_pad_host_addr_19 p2c ) + USE SIGNAL ;
    - _00585_ ( u_pad_flash_dqs p2c ) + USE SIGNAL ;
    - _00586_ ( u_pad_core_rst_n p2c ) + USE SIGNAL ;
    - _00587_ ( u_pad_host_clk p2c ) + USE SIGNAL ;
    - _00588_ ( u_pad_host_rst_n p2c ) + USE SIGNAL ;
    - _00589_ ( u_pad_host_req p2c ) + USE SIGNAL ;
    - _00590_ ( u_pad_bist_en p2c ) + USE SIGNAL ;
    - _00591_ ( u_pad_host_rclk c2p ) + USE SIGNAL ;
    - _00592_ ( u_pad_flash_sck c2p ) + USE SIGNAL ;
    - _00593_ ( u_pad_scan_en p2c ) + USE SIGNAL ;
    - _02630_ ( u_pad_host_rdata_0 c2p ) + USE SIGNAL ;
    - net12385 ( u_pad_flash_dq_0 c2p_en ) ( u_pad_flash_dq_1 c2p_en ) ( u_pad_flash_dq_2 c2p_en ) ( u_pad_flash_dq_3 c2p_en ) + USE SIGNAL ;
    - net12402 ( u_pad_host_rdata_18 c2p ) + USE SIGNAL ;
    - net12413 ( u_pad_host_rdata_20 c2p ) + USE SIGNAL ;
    - net12443 ( u_pad_host_rdata_26 c2p ) + USE SIGNAL ;
    - net12450 ( u_pad_host_rdata_27 c2p ) + USE SIGNAL ;
    - net15647 ( u_pad_host_rdata_7 c2p ) + USE SIGNAL ;
    - net15654 ( u_pad_host_rdata_11 c2p ) + USE SIGNAL ;
    - net15661 ( u_pad_host_rdata_9 c2p ) + USE SIGNAL ;
    - net15667 ( u_pad_host_rdata_14 c2p ) + USE SIGNAL ;
    - net15674 ( u_pad_host_rdata_12 c2p ) + USE SIGNAL ;
    - net15680 ( u_pad_host_rdata_15 c2p ) + USE SIGNAL ;
    - net15686 ( u_pad_host_rdata_16 c2p ) + USE SIGNAL ;
    - net15687 ( u_pad_flash_cs_n c2p ) + USE SIGNAL ;
    - net15691 ( u_pad_host_rdata_3 c2p ) + USE SIGNAL ;
    - net15697 ( u_pad_host_rdata_17 c2p ) + USE SIGNAL ;
    - net15700 ( u_pad_host_rdata_2 c2p ) + USE SIGNAL ;
    - net15703 ( u_pad_host_rdata_1 c2p ) + USE SIGNAL ;
    - net15705 ( u_pad_host_rdata_21 c2p ) + USE SIGNAL ;
    - net15710 ( u_pad_host_rerr c2p ) + USE SIGNAL ;
    - net15712 ( u_pad_host_rdata_19 c2p ) + USE SIGNAL ;
    - net15714 ( u_pad_host_rdata_22 c2p ) + USE SIGNAL ;
    - net15715 ( u_pad_host_rdata_23 c2p ) + USE SIGNAL ;
    - net15717 ( u_pad_host_rdata_25 c2p ) + USE SIGNAL ;
    - net15732 ( u_pad_host_rdata_6 c2p ) + USE SIGNAL ;
    - net15736 ( u_pad_host_rdata_5 c2p ) + USE SIGNAL ;
    - net15744 ( u_pad_host_rdata_13 c2p ) + USE SIGNAL ;
    - net15748 ( u_pad_host_rdata_4 c2p ) + USE SIGNAL ;
    - net15751 ( u_pad_host_ready c2p ) + USE SIGNAL ;
    - net15757 ( u_pad_host_rvalid c2p ) + USE SIGNAL ;
    - net16731 ( u_pad_flash_dq_2 c2p ) + USE SIGNAL ;
    - net16732 ( u_pad_flash_dq_4 c2p ) + USE SIGNAL ;
    - net16733 ( u_pad_flash_dq_5 c2p ) + USE SIGNAL ;
    - net16734 ( u_pad_flash_dq_6 c2p ) + USE SIGNAL ;
    - net16735 ( u_pad_flash_dq_7 c2p ) + USE SIGNAL ;
    - net16800 ( u_pad_host_rdata_8 c2p ) + USE SIGNAL ;
    - net16896 ( u_pad_host_rdata_10 c2p ) + USE SIGNAL ;
    - net16963 ( u_pad_host_rdata_30 c2p ) + USE SIGNAL ;
    - net16964 ( u_pad_host_rdata_29 c2p ) + USE SIGNAL ;
    - net16966 ( u_pad_host_rdata_31 c2p ) + USE SIGNAL ;
    - net17000 ( u_pad_host_rdata_28 c2p ) + USE SIGNAL ;
    - net17001 ( u_pad_host_rdata_24 c2p ) + USE SIGNAL ;
    - net8567 ( u_pad_flash_dq_7 c2p_en ) ( u_pad_flash_dq_6 c2p_en ) ( u_pad_flash_dq_5 c2p_en ) ( u_pad_flash_dq_4 c2p_en ) + USE SIGNAL ;
    - net8568 ( u_pad_flash_dq_0 c2p ) + USE SIGNAL ;
    - net8569 ( u_pad_flash_dq_1 c2p ) + USE SIGNAL ;
    - net8571 ( u_pad_flash_dq_3 c2p ) + USE SIGNAL ;
END NETS
END DESIGN
