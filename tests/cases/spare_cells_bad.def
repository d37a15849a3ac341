# written by tests/cases/spare_cells_bad.py, do not edit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tone_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 5400 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 660 BY 1 STEP 54 0 ;
COMPONENTS 27 ;
- spare_g00_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 3240 2160 ) N ;
- spare_g00_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 3564 2160 ) N ;
- spare_g00_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 3888 2160 ) N ;
- spare_g00_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 4212 2160 ) N ;
- spare_g00_inv_0 INVx1_ASAP7_75t_L + FIXED ( 4536 2160 ) N ;
- spare_g00_inv_1 INVx1_ASAP7_75t_L + FIXED ( 4698 2160 ) N ;
- spare_g00_and2_0 AND2x2_ASAP7_75t_L + FIXED ( 4860 2160 ) N ;
- spare_g00_or2_0 OR2x2_ASAP7_75t_L + FIXED ( 5184 2160 ) N ;
- spare_g00_aoi22_0 AOI22x1_ASAP7_75t_L + FIXED ( 5508 2160 ) N ;
- spare_g00_oai22_0 OAI22x1_ASAP7_75t_L + FIXED ( 6048 2160 ) N ;
- spare_g00_buf_0 BUFx2_ASAP7_75t_L + FIXED ( 6588 2160 ) N ;
- spare_g00_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 6858 2160 ) N ;
- spare_g00_flop_1 SDFHx1_ASAP7_75t_L + FIXED ( 8208 2160 ) N ;
- spare_g00_tie TIELOx1_ASAP7_75t_L + FIXED ( 9558 2160 ) N ;
- spare_g01_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 23760 2700 ) N ;
- spare_g01_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 24084 2700 ) N ;
- spare_g01_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 24408 2700 ) N ;
- spare_g01_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 24732 2700 ) N ;
- spare_g01_inv_0 INVx1_ASAP7_75t_L + FIXED ( 25056 2700 ) N ;
- spare_g01_inv_1 INVx1_ASAP7_75t_L + FIXED ( 25218 2700 ) N ;
- spare_g01_and2_0 AND2x2_ASAP7_75t_L + FIXED ( 25380 2700 ) N ;
- spare_g01_or2_0 OR2x2_ASAP7_75t_L + FIXED ( 25704 2700 ) N ;
- spare_g01_aoi22_0 AOI22x1_ASAP7_75t_L + FIXED ( 26028 2700 ) N ;
- spare_g01_buf_0 BUFx2_ASAP7_75t_L + FIXED ( 26568 2700 ) N ;
- spare_g01_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 26838 2700 ) N ;
- spare_g01_flop_1 SDFHx1_ASAP7_75t_L + FIXED ( 28188 2700 ) N ;
- spare_g01_tie TIELOx1_ASAP7_75t_L + FIXED ( 29538 2700 ) N ;
END COMPONENTS
NETS 2 ;
- spare_g00_low ( spare_g00_tie L ) ( spare_g00_nand2_0 A ) ( spare_g00_nand2_0 B ) ( spare_g00_nand2_1 A ) ( spare_g00_nand2_1 B ) ( spare_g00_nor2_0 A ) ( spare_g00_nor2_0 B ) ( spare_g00_nor2_1 A ) ( spare_g00_nor2_1 B ) ( spare_g00_inv_0 A ) ( spare_g00_inv_1 A ) ( spare_g00_and2_0 A ) ( spare_g00_and2_0 B ) ( spare_g00_or2_0 A ) ( spare_g00_or2_0 B ) ( spare_g00_aoi22_0 A1 ) ( spare_g00_aoi22_0 A2 ) ( spare_g00_aoi22_0 B1 ) ( spare_g00_aoi22_0 B2 ) ( spare_g00_oai22_0 A1 ) ( spare_g00_oai22_0 A2 ) ( spare_g00_oai22_0 B1 ) ( spare_g00_oai22_0 B2 ) ( spare_g00_buf_0 A ) ( spare_g00_flop_0 D ) ( spare_g00_flop_1 D ) ;
- spare_g01_low ( spare_g01_tie L ) ( spare_g01_nand2_0 A ) ( spare_g01_nand2_0 B ) ( spare_g01_nand2_1 A ) ( spare_g01_nand2_1 B ) ( spare_g01_nor2_0 A ) ( spare_g01_nor2_0 B ) ( spare_g01_nor2_1 A ) ( spare_g01_nor2_1 B ) ( spare_g01_inv_0 A ) ( spare_g01_inv_1 A ) ( spare_g01_and2_0 A ) ( spare_g01_and2_0 B ) ( spare_g01_or2_0 A ) ( spare_g01_or2_0 B ) ( spare_g01_aoi22_0 A1 ) ( spare_g01_aoi22_0 A2 ) ( spare_g01_aoi22_0 B1 ) ( spare_g01_aoi22_0 B2 ) ( spare_g01_buf_0 A ) ( spare_g01_flop_0 D ) ( spare_g01_flop_1 D ) ;
END NETS
END DESIGN
