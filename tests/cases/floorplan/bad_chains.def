VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN exi_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 325890 232740 ) ;
COMPONENTS 4 ;
    - core_flop_a SDFHx1_ASAP7_75t_R + PLACED ( 150000 100000 ) N ;
    - core_flop_b SDFHx1_ASAP7_75t_R + PLACED ( 152000 100000 ) N ;
    - reg_flop_a SDFHx1_ASAP7_75t_R + PLACED ( 20000 220000 ) N ;
    - u_reg_sync.stage_0 SDFHx1_ASAP7_75t_R + PLACED ( 22000 220000 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 12 90012 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 12 210012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 12 91020 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 12 212012 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 12 92028 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 12 214028 ) N ;
END PINS
NETS 8 ;
    - core_clk ( PIN core_clk ) ( core_flop_a CLK ) ( core_flop_b CLK ) ;
    - reg_clk ( PIN reg_clk ) ( reg_flop_a CLK ) ( u_reg_sync.stage_0 CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( core_flop_a SI ) ;
    - chain_0_a ( core_flop_a QN ) ( core_flop_b SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( core_flop_b QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( reg_flop_a SI ) ;
    - chain_1_a ( reg_flop_a QN ) ( u_reg_sync.stage_0 SI ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_reg_sync.stage_0 QN ) ;
END NETS
END DESIGN
