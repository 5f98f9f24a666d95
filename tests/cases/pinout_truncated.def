# pinout_ring.def cut off inside its COMPONENTS section, by hand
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
COMPONENTS 178 ;
    - IO_BOND_u_pad_bist_en bondpad_70x70 + FIXED ( 70000 761000 ) FW ;
    - IO_BOND_u_pad_core_clk bondpad_70x70 + FIXED ( 70000 353000 ) FW ;
    - IO_BOND_u_pad_core_rst_n bondpad_70x70 + FIXED ( 70000 455000 ) FW ;
    - IO_BOND_u_pad_flash_cs_n bondpad_70x70 + FIXED ( 70000 1082000 ) FW ;
    - IO_BOND_u_pad_flash_dq_0 bondpad_70x70 + FIXED ( 70000 1286000 ) FW ;
    - IO_BOND_u_pad_flash_dq_1 bondpad_70x70 + FIXED ( 70000 1388000 ) FW ;
    - IO_BOND_u_pad_flash_dq_2 bondpad_70x70 + FIXED ( 70000 1490000 ) FW ;
    - IO_BOND_u_pad_flash_dq_3 bondpad_70x70 + FIXED ( 70000 1592000 ) FW ;
    - IO_BOND_u_pad_flash_dq_4 bondpad_70x70 + FIXED ( 70000 1796000 ) FW ;
    - IO_BOND_u_pad_flash_dq_5 bondpad_70x70 + FIXED ( 70000 1898000 ) FW ;
    - IO_BOND_u_pad_flash_dq_6 bondpad_70x70 + FIXED ( 70000 2000000 ) FW ;
    - IO_BOND_u_pad_flash_dq_7 bondpad_70x70 + FIXED ( 70000 2102000 ) FW ;
    - IO_BOND_u_pad_flash_dqs bondpad_70x70 + FIXED ( 70000 1694000 ) FW ;
    - IO_BOND_u_pad_flash_sck bondpad_70x70 + FIXED ( 70000 1184000 ) FW ;
    - IO_BOND_u_pad_host_addr_0 bondpad_70x70 + FIXED ( 2345000 70000 ) N ;