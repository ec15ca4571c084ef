VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN exi_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 316224 225990 ) ;
COMPONENTS 3 ;
    - u_lane2.u_node_a fakeram7_256x256 + FIXED ( 0 0 ) N ;
    - u_lane2.u_node_b fakeram7_256x256 + FIXED ( 43250 0 ) N ;
    - u_lane0.u_node_a fakeram7_256x256 + FIXED ( 0 96000 ) FN ;
END COMPONENTS
PINS 3 ;
    - lkreq_valid + NET lkreq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 316212 150000 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 -20 ) ( 20 20 )
        + FIXED ( 250000 225970 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 12 90000 ) N ;
END PINS
NETS 3 ;
    - lkreq_valid ( PIN lkreq_valid ) ;
    - cmd_valid ( PIN cmd_valid ) ;
    - core_clk ( PIN core_clk ) ;
END NETS
END DESIGN
