VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN exi_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 325890 232740 ) ;
PINS 34 ;
    - lkrsp_data[33] + NET lkrsp_data[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 134892 232698 ) N ;
    - lkrsp_data[32] + NET lkrsp_data[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 135612 232698 ) N ;
    - lkrsp_data[31] + NET lkrsp_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 136332 232698 ) N ;
    - lkrsp_data[30] + NET lkrsp_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 137052 232698 ) N ;
    - lkrsp_data[29] + NET lkrsp_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 137772 232698 ) N ;
    - lkrsp_data[28] + NET lkrsp_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 138492 232698 ) N ;
    - lkrsp_data[27] + NET lkrsp_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 139212 232698 ) N ;
    - lkrsp_data[26] + NET lkrsp_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 139932 232698 ) N ;
    - lkrsp_data[25] + NET lkrsp_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 140652 232698 ) N ;
    - lkrsp_data[24] + NET lkrsp_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 141372 232698 ) N ;
    - lkrsp_data[23] + NET lkrsp_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 142092 232698 ) N ;
    - lkrsp_data[22] + NET lkrsp_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 142812 232698 ) N ;
    - lkrsp_data[21] + NET lkrsp_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 143532 232698 ) N ;
    - lkrsp_data[20] + NET lkrsp_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 144252 232698 ) N ;
    - lkrsp_data[19] + NET lkrsp_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 144972 232698 ) N ;
    - lkrsp_data[18] + NET lkrsp_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 145692 232698 ) N ;
    - lkrsp_data[17] + NET lkrsp_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 146412 232698 ) N ;
    - lkrsp_data[16] + NET lkrsp_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 147132 232698 ) N ;
    - lkrsp_data[15] + NET lkrsp_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 147852 232698 ) N ;
    - lkrsp_data[14] + NET lkrsp_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 148572 232698 ) N ;
    - lkrsp_data[13] + NET lkrsp_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 149292 232698 ) N ;
    - lkrsp_data[12] + NET lkrsp_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 150012 232698 ) N ;
    - lkrsp_data[11] + NET lkrsp_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 150732 232698 ) N ;
    - lkrsp_data[10] + NET lkrsp_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 151452 232698 ) N ;
    - lkrsp_data[9] + NET lkrsp_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 152172 232698 ) N ;
    - lkrsp_data[8] + NET lkrsp_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 152892 232698 ) N ;
    - lkrsp_data[7] + NET lkrsp_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 153612 232698 ) N ;
    - lkrsp_data[6] + NET lkrsp_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 154332 232698 ) N ;
    - lkrsp_data[5] + NET lkrsp_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 155052 232698 ) N ;
    - lkrsp_data[4] + NET lkrsp_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 155772 232698 ) N ;
    - lkrsp_data[3] + NET lkrsp_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 156492 232698 ) N ;
    - lkrsp_data[2] + NET lkrsp_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 157212 232698 ) N ;
    - lkrsp_data[1] + NET lkrsp_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 157932 232698 ) N ;
    - lkrsp_data[0] + NET lkrsp_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 158652 232698 ) N ;
END PINS
END DESIGN
