# ----------------------------------------------------------------------------
# small_block.def : two registers, 40% SLVT, no clock tree
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - reg_a DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - reg_b DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - inv_a INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - inv_b INVx1_ASAP7_75t_SL + PLACED ( 2160 1350 ) FS ;
    - buf_out BUFx2_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 2322 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 3132 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 3132 1350 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -12 0 ) ( 12 72 ) + PLACED ( 1728 0 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 72 ) + PLACED ( 0 1296 ) E ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 72 ) + PLACED ( 1296 0 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( reg_a CLK ) ( reg_b CLK ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( inv_a A ) + USE SIGNAL ;
    - stage_a ( inv_a Y ) ( reg_a D ) + USE SIGNAL ;
    - stage_b ( reg_a QN ) ( inv_b A ) + USE SIGNAL ;
    - stage_c ( inv_b Y ) ( reg_b D ) + USE SIGNAL ;
    - stage_d ( reg_b QN ) ( buf_out A ) + USE SIGNAL ;
    - data_out ( buf_out Y ) ( PIN data_out ) + USE SIGNAL ;
END NETS
END DESIGN
