VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hacc_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 983040 1477980 ) ;
COMPONENTS 8 ;
    - _16406_ sg13g2_nand2_1 + PLACED ( 120000 30240 ) N ;
    - spare_gate_00 sg13g2_slgcp_1 + PLACED ( 200160 41580 ) N ;
    - spare_gate_00_tielo sg13g2_tielo + PLACED ( 207840 41580 ) N ;
    - spare_gate_00_tiehi sg13g2_tiehi + PLACED ( 210720 41580 ) N ;
    - spare_gate_01 sg13g2_slgcp_1 + PLACED ( 400320 41580 ) N ;
    - spare_gate_01_tielo sg13g2_tielo + PLACED ( 408000 41580 ) N ;
    - spare_gate_01_tiehi sg13g2_tiehi + PLACED ( 410880 41580 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 2400 3780 ) N ;
END COMPONENTS
NETS 3 ;
    - spare_gate_00_enable ( spare_gate_00_tielo L_LO ) ( spare_gate_00 GATE ) + USE SIGNAL ;
    - spare_gate_01_enable ( spare_gate_01_tielo L_LO ) + USE SIGNAL ;
    - _04100_ ( _16406_ Y ) ( spare_gate_01 GATE ) + USE SIGNAL ;
END NETS
END DESIGN
