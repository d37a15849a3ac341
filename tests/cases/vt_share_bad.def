VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tone_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 900 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- u_and AND2x2_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
- u_or OR2x2_ASAP7_75t_SL + PLACED ( 3240 2160 ) N ;
- u_inv INVx2_ASAP7_75t_SL + PLACED ( 4320 2160 ) N ;
- u_buf BUFx2_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
- u_nand NAND2x1_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
- u_fill0 FILLER_ASAP7_75t_SL + PLACED ( 7560 2160 ) N ;
- u_fill1 FILLER_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
- u_tap TAPCELL_ASAP7_75t_L + PLACED ( 9720 2160 ) N ;
END COMPONENTS
END DESIGN
