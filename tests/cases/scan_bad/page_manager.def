VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hsb_page_manager ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 9 ;
    - chain0_a SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - chain0_b SDFHx1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - chain0_c SDFHx2_ASAP7_75t_SL + PLACED ( 9720 1080 ) N ;
    - chain1_a SDFHx1_ASAP7_75t_R + PLACED ( 1080 5400 ) N ;
    - chain1_b SDFHx1_ASAP7_75t_R + PLACED ( 5400 5400 ) N ;
    - chain1_c SDFHx1_ASAP7_75t_R + PLACED ( 9720 5400 ) N ;
    - chain2_a SDFHx1_ASAP7_75t_R + PLACED ( 1080 9720 ) N ;
    - chain3_a SDFHx1_ASAP7_75t_R + PLACED ( 1080 14040 ) N ;
    - chain3_buffer BUFx2_ASAP7_75t_R + PLACED ( 5400 14040 ) N ;
END COMPONENTS
PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 16 ;
    - clk ( PIN clk ) ( chain0_a CLK ) ( chain0_b CLK ) ( chain0_c CLK ) ( chain1_a CLK ) ( chain1_b CLK )
      ( chain1_c CLK ) ( chain2_a CLK ) ( chain3_a CLK ) ;
    - scan_en ( PIN scan_en ) ( chain0_a SE ) ( chain0_b SE ) ( chain0_c SE ) ( chain1_a SE ) ( chain1_b SE )
      ( chain1_c SE ) ( chain2_a SE ) ( chain3_a SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_a SI ) ;
    - chain0_1 ( chain0_a QN ) ( chain0_b SI ) ;
    - chain0_2 ( chain0_b QN ) ( chain0_c SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_c QN ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_a SI ) ;
    - chain1_1 ( chain1_a QN ) ( chain1_b SI ) ( chain1_c SI ) ;
    - chain1_2 ( chain1_b QN ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_c QN ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_a SI ) ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain2_a QN ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_a SI ) ;
    - chain3_1 ( chain3_a QN ) ( chain3_buffer A ) ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain3_buffer Y ) ;
END NETS
END DESIGN
