VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hsb_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
COMPONENTS 4 ;
    - u_header fakeram7_256x34 + FIXED ( 1080 50000 ) FS ;
    - first_q SDFHx1_ASAP7_75t_R + PLACED ( 5400 10000 ) N ;
    - second_q SDFHx1_ASAP7_75t_R + PLACED ( 5400 60000 ) N ;
    - plain_q DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 30012 0 ) N ;
    - slot_in_valid[0] + NET slot_in_valid[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 59958 20012 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 84 ) + PLACED ( 20012 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 25012 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M5 ( -60 0 ) ( 60 1000 ) + FIXED ( 40000 50000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( first_q CLK ) ( second_q CLK ) ( plain_q CLK ) ;
    - slot_in_valid[0] ( PIN slot_in_valid[0] ) ( plain_q D ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_q SI ) ;
    - chain_1 ( first_q QN ) ( second_q SI ) ;
    - chain_2 ( second_q QN ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
