VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tone_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180000 48000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 3200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 3200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 3200 BY 1 STEP 54 0 ;
ROW ROW_channel asap7sc7p5t 21600 20000 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
- u_hist_bank0.u_macro fakeregfile_128x64 + FIXED ( 12000 10000 ) FN + HALO 2000 2000 5000 0 ;
- u_hist_bank1.u_macro fakeregfile_128x64 + FIXED ( 23000 10000 ) N ;
- u_lut_bank0.u_macro fakeregfile_128x64 + FIXED ( 39120 10000 ) FN + HALO 2000 2000 5000 0 ;
- u_lut_bank1.u_macro fakeregfile_128x64 + FIXED ( 57480 10000 ) N ;
- u_lut_bank2.u_macro fakeregfile_128x64 + FIXED ( 66240 10000 ) FN + HALO 2000 2000 5000 0 ;
- u_lut_bank3.u_macro fakeregfile_128x64 + FIXED ( 84600 10000 ) FN ;
- u_lut_bank4.u_macro fakeregfile_128x64 + FIXED ( 93360 10000 ) FN + HALO 2000 2000 5000 0 ;
- u_lut_bank5.u_macro fakeregfile_128x64 + FIXED ( 111720 10000 ) N ;
- u_lut_bank6.u_macro fakeregfile_128x64 + FIXED ( 120480 10000 ) FN + HALO 2000 2000 5000 0 ;
- u_lut_bank7.u_macro fakeregfile_128x64 + FIXED ( 138840 10000 ) N ;
- chain_a SDFHx1_ASAP7_75t_L + PLACED ( 3000 2160 ) N ;
- chain_b SDFHx1_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;
- loose_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 15012 8640 ) N ;
- apb_flop SDFHx1_ASAP7_75t_L + PLACED ( 12000 2160 ) N ;
- sync_a SDFHx1_ASAP7_75t_L + PLACED ( 15000 2160 ) N ;
- sync_b SDFHx1_ASAP7_75t_L + PLACED ( 18000 2160 ) N ;
- chain_x SDFHx1_ASAP7_75t_L + PLACED ( 21000 2160 ) N ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 80 12 ) + PLACED ( 0 40000 ) N ;
- pclk + NET pclk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 80 12 ) + PLACED ( 0 5000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 80 12 ) + PLACED ( 0 20000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 80 12 ) + PLACED ( 0 10000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -80 ) ( 12 0 ) + PLACED ( 170000 48000 ) N ;
END PINS
NETS 10 ;
- clk ( PIN clk ) ( chain_a CLK ) ( chain_b CLK ) ( loose_flop CLK ) ( sync_a CLK ) ( sync_b CLK ) ( chain_x CLK ) ;
- pclk ( PIN pclk ) ( apb_flop CLK ) ;
- apb_word ( apb_flop QN ) ( sync_a D ) ;
- scan_en ( PIN scan_en ) ( chain_a SE ) ( chain_b SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( chain_a SI ) ;
- link_a ( chain_a QN ) ( chain_b SI ) ( loose_flop D ) ;
- link_b ( chain_b QN ) ( sync_a SI ) ;
- sync_link ( sync_a QN ) ( sync_b D ) ( chain_x SI ) ;
- link_x ( chain_x QN ) ( sync_b SI ) ;
- scan_out[0] ( sync_b QN ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
