VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hsb_page_manager ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - slow_q SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - fast_inverter INVx2_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
    - fast_nand NAND2x1_ASAP7_75t_SL + PLACED ( 8640 1080 ) N ;
    - buffer BUFx2_ASAP7_75t_L + PLACED ( 10800 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( slow_q CLK ) ;
END NETS
END DESIGN
