VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hacc_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 983040 1477980 ) ;
COMPONENTS 9 ;
    - _16406_ sg13g2_nand2_1 + PLACED ( 120000 30240 ) N ;
    - u_port.beat_count\[1\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 130080 30240 ) FS ;
    - rebuffer12 sg13g2_buf_2 + PLACED ( 140160 34020 ) N ;
    - hold305 sg13g2_dlygate4sd3_1 + PLACED ( 150240 34020 ) FS ;
    - clkbuf_leaf_3__00264_ sg13g2_buf_8 + PLACED ( 160320 37800 ) N ;
    - input7 sg13g2_buf_1 + PLACED ( 170400 3780 ) N ;
    - spare_buffer_0 sg13g2_buf_1 + PLACED ( 180480 37800 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 2400 3780 ) N ;
    - u_bank.u_a_lo.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 99780 616140 ) FS ;
END COMPONENTS
END DESIGN
