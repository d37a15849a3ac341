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
COMPONENTS 40 ;
- chain_00 SDFHx1_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
- chain_01 SDFHx1_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
- chain_02 SDFHx1_ASAP7_75t_L + PLACED ( 4320 2160 ) N ;
- chain_03 SDFHx1_ASAP7_75t_L + PLACED ( 5400 2160 ) N ;
- chain_04 SDFHx1_ASAP7_75t_L + PLACED ( 6480 2160 ) N ;
- chain_05 SDFHx1_ASAP7_75t_L + PLACED ( 7560 2160 ) N ;
- chain_06 SDFHx1_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
- chain_07 SDFHx1_ASAP7_75t_L + PLACED ( 9720 2160 ) N ;
- chain_08 SDFHx1_ASAP7_75t_L + PLACED ( 10800 2160 ) N ;
- chain_09 SDFHx1_ASAP7_75t_L + PLACED ( 11880 2160 ) N ;
- chain_10 SDFHx1_ASAP7_75t_L + PLACED ( 12960 2160 ) N ;
- chain_11 SDFHx1_ASAP7_75t_L + PLACED ( 14040 2160 ) N ;
- chain_12 SDFHx1_ASAP7_75t_L + PLACED ( 15120 2160 ) N ;
- chain_13 SDFHx1_ASAP7_75t_L + PLACED ( 16200 2160 ) N ;
- chain_14 SDFHx1_ASAP7_75t_L + PLACED ( 17280 2160 ) N ;
- chain_15 SDFHx1_ASAP7_75t_L + PLACED ( 18360 2160 ) N ;
- chain_16 SDFHx1_ASAP7_75t_L + PLACED ( 19440 2160 ) N ;
- chain_17 SDFHx1_ASAP7_75t_L + PLACED ( 20520 2160 ) N ;
- chain_18 SDFHx1_ASAP7_75t_L + PLACED ( 21600 2160 ) N ;
- chain_19 SDFHx1_ASAP7_75t_L + PLACED ( 22680 2160 ) N ;
- chain_20 SDFHx1_ASAP7_75t_L + PLACED ( 23760 2160 ) N ;
- chain_21 SDFHx1_ASAP7_75t_L + PLACED ( 24840 2160 ) N ;
- chain_22 SDFHx1_ASAP7_75t_L + PLACED ( 25920 2160 ) N ;
- chain_23 SDFHx1_ASAP7_75t_L + PLACED ( 27000 2160 ) N ;
- chain_24 SDFHx1_ASAP7_75t_L + PLACED ( 28080 2160 ) N ;
- chain_25 SDFHx1_ASAP7_75t_L + PLACED ( 29160 2160 ) N ;
- chain_26 SDFHx1_ASAP7_75t_L + PLACED ( 30240 2160 ) N ;
- chain_27 SDFHx1_ASAP7_75t_L + PLACED ( 31320 2160 ) N ;
- chain_28 SDFHx1_ASAP7_75t_L + PLACED ( 32400 2160 ) N ;
- chain_29 SDFHx1_ASAP7_75t_L + PLACED ( 33480 2160 ) N ;
- chain_30 SDFHx1_ASAP7_75t_L + PLACED ( 34560 2160 ) N ;
- chain_31 SDFHx1_ASAP7_75t_L + PLACED ( 35640 2160 ) N ;
- chain_32 SDFHx1_ASAP7_75t_L + PLACED ( 36720 2160 ) N ;
- chain_33 SDFHx1_ASAP7_75t_L + PLACED ( 37800 2160 ) N ;
- chain_34 SDFHx1_ASAP7_75t_L + PLACED ( 38880 2160 ) N ;
- chain_35 SDFHx1_ASAP7_75t_L + PLACED ( 39960 2160 ) N ;
- apb_flop SDFHx1_ASAP7_75t_L + PLACED ( 41040 2160 ) N ;
- sync_first SDFHx1_ASAP7_75t_L + PLACED ( 42120 2160 ) N ;
- sync_second SDFHx1_ASAP7_75t_L + PLACED ( 43200 2160 ) N ;
- loose_flop SDFHx1_ASAP7_75t_L + PLACED ( 44280 2160 ) N ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 80 12 ) + PLACED ( 0 10000 ) N ;
- pclk + NET pclk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 80 12 ) + PLACED ( 0 5000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 80 12 ) + PLACED ( 0 6000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 80 12 ) + PLACED ( 0 7000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -80 -12 ) ( 0 12 ) + PLACED ( 60000 7000 ) N ;
END PINS
NETS 43 ;
- clk ( PIN clk ) ( chain_00 CLK ) ( chain_01 CLK ) ( chain_02 CLK ) ( chain_03 CLK ) ( chain_04 CLK ) ( chain_05 CLK ) ( chain_06 CLK ) ( chain_07 CLK ) ( chain_08 CLK ) ( chain_09 CLK ) ( chain_10 CLK ) ( chain_11 CLK ) ( chain_12 CLK ) ( chain_13 CLK ) ( chain_14 CLK ) ( chain_15 CLK ) ( chain_16 CLK ) ( chain_17 CLK ) ( chain_18 CLK ) ( chain_19 CLK ) ( chain_20 CLK ) ( chain_21 CLK ) ( chain_22 CLK ) ( chain_23 CLK ) ( chain_24 CLK ) ( chain_25 CLK ) ( chain_26 CLK ) ( chain_27 CLK ) ( chain_28 CLK ) ( chain_29 CLK ) ( chain_30 CLK ) ( chain_31 CLK ) ( chain_32 CLK ) ( chain_33 CLK ) ( chain_34 CLK ) ( chain_35 CLK ) ( sync_first CLK ) ( sync_second CLK ) ( loose_flop CLK ) ;
- pclk ( PIN pclk ) ( apb_flop CLK ) ;
- scan_en ( PIN scan_en ) ( chain_00 SE ) ( chain_01 SE ) ( chain_02 SE ) ( chain_03 SE ) ( chain_04 SE ) ( chain_05 SE ) ( chain_06 SE ) ( chain_07 SE ) ( chain_08 SE ) ( chain_09 SE ) ( chain_10 SE ) ( chain_11 SE ) ( chain_12 SE ) ( chain_13 SE ) ( chain_14 SE ) ( chain_15 SE ) ( chain_16 SE ) ( chain_17 SE ) ( chain_18 SE ) ( chain_19 SE ) ( chain_20 SE ) ( chain_21 SE ) ( chain_22 SE ) ( chain_23 SE ) ( chain_24 SE ) ( chain_25 SE ) ( chain_26 SE ) ( chain_27 SE ) ( chain_28 SE ) ( chain_29 SE ) ( chain_30 SE ) ( chain_31 SE ) ( chain_32 SE ) ( chain_33 SE ) ( chain_34 SE ) ( chain_35 SE ) ( apb_flop SE ) ( sync_first SE ) ( sync_second SE ) ( loose_flop SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( apb_flop SI ) ;
- link_01 ( apb_flop QN ) ( chain_00 SI ) ( sync_first D ) ;
- link_02 ( chain_00 QN ) ( chain_01 SI ) ;
- link_03 ( chain_01 QN ) ( chain_02 SI ) ;
- link_04 ( chain_02 QN ) ( chain_03 SI ) ;
- link_05 ( chain_03 QN ) ( chain_04 SI ) ;
- link_06 ( chain_04 QN ) ( chain_05 SI ) ;
- link_07 ( chain_05 QN ) ( chain_06 SI ) ;
- link_08 ( chain_06 QN ) ( chain_07 SI ) ;
- link_09 ( chain_07 QN ) ( chain_08 SI ) ;
- link_10 ( chain_08 QN ) ( chain_09 SI ) ;
- link_11 ( chain_09 QN ) ( chain_10 SI ) ;
- link_12 ( chain_10 QN ) ( chain_11 SI ) ;
- link_13 ( chain_11 QN ) ( chain_12 SI ) ;
- link_14 ( chain_12 QN ) ( chain_13 SI ) ;
- link_15 ( chain_13 QN ) ( chain_14 SI ) ;
- link_16 ( chain_14 QN ) ( chain_15 SI ) ;
- link_17 ( chain_15 QN ) ( chain_16 SI ) ;
- link_18 ( chain_16 QN ) ( chain_17 SI ) ;
- link_19 ( chain_17 QN ) ( chain_18 SI ) ;
- link_20 ( chain_18 QN ) ( chain_19 SI ) ;
- link_21 ( chain_19 QN ) ( chain_20 SI ) ;
- link_22 ( chain_20 QN ) ( chain_21 SI ) ;
- link_23 ( chain_21 QN ) ( chain_22 SI ) ;
- link_24 ( chain_22 QN ) ( chain_23 SI ) ;
- link_25 ( chain_23 QN ) ( chain_24 SI ) ;
- link_26 ( chain_24 QN ) ( chain_25 SI ) ;
- link_27 ( chain_25 QN ) ( chain_26 SI ) ;
- link_28 ( chain_26 QN ) ( chain_27 SI ) ;
- link_29 ( chain_27 QN ) ( chain_28 SI ) ;
- link_30 ( chain_28 QN ) ( chain_29 SI ) ;
- link_31 ( chain_29 QN ) ( chain_30 SI ) ;
- link_32 ( chain_30 QN ) ( chain_31 SI ) ;
- link_33 ( chain_31 QN ) ( chain_32 SI ) ;
- link_34 ( chain_32 QN ) ( chain_33 SI ) ;
- link_35 ( chain_33 QN ) ( chain_34 SI ) ;
- link_36 ( chain_34 QN ) ( chain_35 SI ) ;
- link_37 ( chain_35 QN ) ( sync_first SI ) ;
- link_38 ( sync_first QN ) ( sync_second SI ) ( sync_second D ) ;
- scan_out[0] ( sync_second QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
