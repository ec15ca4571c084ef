VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN exi_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - tap0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - flop1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2376 540 ) N ;
    - flop2 DFFHQNx1_ASAP7_75t_L + PLACED ( 3672 540 ) N ;
    - flop3 DFFHQNx1_ASAP7_75t_L + PLACED ( 4968 540 ) N ;
    - clock_buffer0 BUFx2_ASAP7_75t_SL + PLACED ( 540 1620 ) N ;
    - clock_buffer1 BUFx2_ASAP7_75t_SL + PLACED ( 1080 1620 ) N ;
    - clock_buffer2 BUFx2_ASAP7_75t_SL + PLACED ( 1620 1620 ) N ;
    - clock_buffer3 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1620 ) N ;
    - clock_buffer4 BUFx2_ASAP7_75t_SL + PLACED ( 2700 1620 ) N ;
    - clock_buffer5 BUFx2_ASAP7_75t_SL + PLACED ( 3240 1620 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 0 1350 ) N ;
END PINS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( flop0 CLK ) ( flop1 CLK ) ( clock_buffer0 A ) + USE SIGNAL ;
    - clock_stage1 ( clock_buffer0 Y ) ( clock_buffer1 A ) + USE SIGNAL ;
    - clock_stage2 ( clock_buffer1 Y ) ( clock_buffer2 A ) + USE SIGNAL ;
    - clock_stage3 ( clock_buffer2 Y ) ( clock_buffer3 A ) + USE SIGNAL ;
    - clock_stage4 ( clock_buffer3 Y ) ( clock_buffer4 A ) + USE SIGNAL ;
    - clock_stage5 ( clock_buffer4 Y ) ( clock_buffer5 A ) + USE SIGNAL ;
    - clock_late ( clock_buffer5 Y ) ( flop2 CLK ) ( flop3 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
