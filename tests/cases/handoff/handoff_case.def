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
END DESIGN
