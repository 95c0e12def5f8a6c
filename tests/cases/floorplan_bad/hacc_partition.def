VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hacc_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 983040 1477980 ) ;
COMPONENTS 5 ;
    - u_bank.u_a_lo.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 99360 497700 ) FS ;
    - u_bank.u_b_lo.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 99360 729180 ) N ;
    - u_bank.u_a_hi.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 99360 920520 ) FS ;
    - u_bank.u_b_hi.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 99360 1152000 ) FS ;
    - u_port.in_reg sg13g2_sdfrbpq_1 + PLACED ( 100320 496440 ) N ;
END COMPONENTS
PINS 4 ;
    - hist_in_data[0] + NET hist_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -150 -600 ) ( 150 600 ) + PLACED ( 180000 600 ) N ;
    - hist_in_data[12] + NET hist_in_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -150 -600 ) ( 150 600 ) + PLACED ( 40000 600 ) N ;
    - hist_in_valid + NET hist_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -150 -600 ) ( 150 600 ) + PLACED ( 491520 1477380 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -150 -600 ) ( 150 600 ) + PLACED ( 491520 600 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u_port.in_reg CLK ) + USE SIGNAL ;
END NETS
END DESIGN
