VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN handoff_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 8640 ) ;
COMPONENTS 6 ;
    - r_reset DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 1080 4320 ) N ;
    - spare_0_invx2_0 INVx2_ASAP7_75t_R + PLACED ( 1242 4320 ) N ;
    - spare_0_invx2_1 INVx2_ASAP7_75t_R + PLACED ( 1458 4320 ) N ;
    - spare_0_nand2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 1944 4320 )
      N ;
    - spare_0_nor2x1_0 NOR2x1_ASAP7_75t_R + SOURCE DIST + PLACED ( 2268 4590 ) FS ;
END COMPONENTS
NETS 7 ;
    - clk ( PIN clk ) ( r_reset CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( r_reset D ) ( spare_0_nand2x1_0 A ) + USE SIGNAL
      + ROUTED M2 ( 1300 4350 ) ( 4400 * )
      NEW M1 ( 1300 4350 ) VIA12 ;
    - reset_qn ( r_reset QN ) ( spare_0_nand2x1_0 B + SYNTHESIZED ) + USE SIGNAL ;
    - u_fix/eco_hold\[0\] ( PIN q ) ( spare_0_nand2x1_0
      Y ) + USE SIGNAL
      + ROUTED M2 ( 2000 4400 ) ( 2700 * ) ;
    - u_fix/eco_one ( spare_0_nor2x1_0 Y ) ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_invx2_0 A ) ( spare_0_invx2_1 A )
      ( spare_0_nor2x1_0 A ) ( spare_0_nor2x1_0 B ) + USE SIGNAL
      + ROUTED M1 ( 1100 4350 ) ( * 4400 )
      NEW M2 ( 1100 4400 ) ( 2300 * ) ;
    - clk_other ( PIN clk_other ) + USE CLOCK ;
END NETS
END DESIGN
