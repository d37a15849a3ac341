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
COMPONENTS 1 ;
- u_buf BUFx2_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
END COMPONENTS
PINS 8 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 80 12 ) + PLACED ( 0 10000 ) N ;
- s_axis_pix_tvalid + NET s_axis_pix_tvalid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 80 12 ) + PLACED ( 0 12000 ) N ;
- m_axis_out0_tvalid + NET m_axis_out0_tvalid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 80 12 ) + PLACED ( 0 14000 ) N ;
- m_axis_out1_tvalid + NET m_axis_out1_tvalid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -80 -12 ) ( 0 12 ) + PLACED ( 60000 14000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -80 ) ( 12 0 ) + PLACED ( 30000 20000 ) N ;
- debug_probe + NET debug_probe + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -80 -12 ) ( 0 12 ) + PLACED ( 60000 8000 ) N ;
- VDD + NET VDD + DIRECTION INPUT + USE POWER + LAYER M8 ( -500 -500 ) ( 500 500 ) + PLACED ( 30000 10000 ) N ;
- VSS + NET VSS + DIRECTION INPUT + USE GROUND + LAYER M9 ( -500 -500 ) ( 500 500 ) + PLACED ( 32000 10000 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( PIN VDD ) + USE POWER ;
- VSS ( PIN VSS ) + USE GROUND ;
END SPECIALNETS
NETS 6 ;
- clk ( PIN clk ) ;
- s_axis_pix_tvalid ( PIN s_axis_pix_tvalid ) ;
- m_axis_out0_tvalid ( PIN m_axis_out0_tvalid ) ;
- m_axis_out1_tvalid ( PIN m_axis_out1_tvalid ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
- debug_probe ( PIN debug_probe ) ;
END NETS
END DESIGN
