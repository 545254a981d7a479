# expect: group d1r0 has 0 xor2, 1 expected
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 12960 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 628 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 628 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 628 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 628 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 628 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 628 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 628 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 628 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 628 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 628 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 628 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 628 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 628 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 628 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 628 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 628 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 628 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 628 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 628 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 628 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 628 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 628 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 628 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 628 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 628 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 628 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 628 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 628 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 628 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 628 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 628 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 628 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 628 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 628 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 628 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 628 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 628 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 628 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 628 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 628 BY 1 STEP 54 0 ;
COMPONENTS 26 ;
    - spare_d0r0_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 7992 6480 ) N ;
    - spare_d0r0_xor2_0 XOR2x1_ASAP7_75t_R + PLACED ( 9342 6480 ) N ;
    - spare_d0r0_aoi22_0 AOI22x1_ASAP7_75t_R + PLACED ( 9990 6480 ) N ;
    - spare_d0r0_oai22_0 OAI22x1_ASAP7_75t_R + PLACED ( 10530 6480 ) N ;
    - spare_d0r0_ao22_0 AO22x1_ASAP7_75t_R + PLACED ( 8640 6210 ) FS ;
    - spare_d0r0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 9126 6210 ) FS ;
    - spare_d0r0_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 9450 6210 ) FS ;
    - spare_d0r0_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 9774 6210 ) FS ;
    - spare_d0r0_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 10098 6210 ) FS ;
    - spare_d0r0_inv_0 INVx1_ASAP7_75t_R + PLACED ( 9234 6750 ) FS ;
    - spare_d0r0_inv_1 INVx1_ASAP7_75t_R + PLACED ( 9396 6750 ) FS ;
    - spare_d0r0_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 9558 6750 ) FS ;
    - spare_d0r0_tielo TIELOx1_ASAP7_75t_R + PLACED ( 9720 6750 ) FS ;
    - spare_d1r0_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 24948 6480 ) N ;
    - spare_d1r0_aoi22_0 AOI22x1_ASAP7_75t_R + PLACED ( 26946 6480 ) N ;
    - spare_d1r0_oai22_0 OAI22x1_ASAP7_75t_R + PLACED ( 27486 6480 ) N ;
    - spare_d1r0_ao22_0 AO22x1_ASAP7_75t_R + PLACED ( 25596 6210 ) FS ;
    - spare_d1r0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 26082 6210 ) FS ;
    - spare_d1r0_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 26406 6210 ) FS ;
    - spare_d1r0_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 26730 6210 ) FS ;
    - spare_d1r0_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 27054 6210 ) FS ;
    - spare_d1r0_inv_0 INVx1_ASAP7_75t_R + PLACED ( 26190 6750 ) FS ;
    - spare_d1r0_inv_1 INVx1_ASAP7_75t_R + PLACED ( 26352 6750 ) FS ;
    - spare_d1r0_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 26514 6750 ) FS ;
    - spare_d1r0_tielo TIELOx1_ASAP7_75t_R + PLACED ( 26676 6750 ) FS ;
    - clkbuf_leaf BUFx12f_ASAP7_75t_L + PLACED ( 17010 6480 ) N ;
END COMPONENTS
END DESIGN
