VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;

COMPONENTS 21 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - clkbuf_1_fwd BUFx4_ASAP7_75t_SL + PLACED ( 1540 1080 ) N ;
    - _20_ BUFx2_ASAP7_75t_SL + PLACED ( 2080 1080 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 2620 1080 ) N ;
    - u_mem.u_ram power_case_ram + PLACED ( 3160 1080 ) N ;
    - u_core.r_hold$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 3700 1080 ) N ;
    - u_core/_11_ INVx1_ASAP7_75t_R + PLACED ( 4240 1080 ) N ;
    - u_core/_10_ AO22x1_ASAP7_75t_R + PLACED ( 4780 1080 ) N ;
    - u_core.r_direct$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 5320 1080 ) N ;
    - u_core/_12_ AO21x1_ASAP7_75t_R + PLACED ( 5860 1080 ) N ;
    - r_plain$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6400 1080 ) N ;
    - _13_ BUFx2_ASAP7_75t_R + PLACED ( 6940 1080 ) N ;
    - _14_ NAND2x1_ASAP7_75t_R + PLACED ( 7480 1080 ) N ;
    - r_buffered$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 8020 1080 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 8560 1080 ) N ;
    - _17_ AO21x1_ASAP7_75t_R + PLACED ( 9100 1080 ) N ;
    - _18_ TIELOx1_ASAP7_75t_R + PLACED ( 9640 1080 ) N ;
    - spare_0_inv INVx2_ASAP7_75t_R + PLACED ( 10180 1080 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + PLACED ( 10720 1080 ) N ;
    - DECAP_0_2 DECAPx2_ASAP7_75t_R + PLACED ( 11260 1080 ) N ;
    - TAP_0_3 TAPCELL_ASAP7_75t_R + PLACED ( 11800 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5000 ) N ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 2000 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 6000 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 3000 ) N ;
    - clk_out + NET clk_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 7000 ) N ;
END PINS
NETS 21 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) ( clkbuf_1_fwd A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1080 ) ( 2000 * ) ;
    - en ( PIN en ) ( u_gate.u_icg ENA ) ( u_core/_10_ A1 ) + USE SIGNAL
      + ROUTED M2 ( 1000 1080 ) ( 2000 * ) ;
    - din ( PIN din ) ( u_mem.u_ram din[0] ) ( u_core/_10_ A2 ) ( u_core/_12_ B ) ( _13_ A ) ( _17_ B ) + USE SIGNAL
      + ROUTED M2 ( 1000 1080 ) ( 2000 * ) ;
    - dout ( PIN dout ) ( _14_ Y ) + USE SIGNAL
      + ROUTED M2 ( 1000 1080 ) ( 2000 * ) ;
    - clk_out ( PIN clk_out ) ( clkbuf_1_fwd Y ) + USE SIGNAL
      + ROUTED M2 ( 1000 1080 ) ( 2000 * ) ;
    - clknet_0 ( clkbuf_0_clk Y ) ( _20_ A ) ( u_gate.u_icg CLK ) ( u_mem.u_ram clk ) + USE SIGNAL
      + ROUTED M2 ( 1000 1080 ) ( 2000 * ) ;
    - clknet_1 ( _20_ Y ) ( u_core.r_hold$_DFFE_PP_ CLK ) ( u_core.r_direct$_DFFE_PP_ CLK ) + USE SIGNAL
      + ROUTED M2 ( 1000 1080 ) ( 2000 * ) ;
    - tielo ( u_gate.u_icg SE ) ( u_core.r_hold$_DFFE_PP_ SE ) ( u_core.r_hold$_DFFE_PP_ SI ) ( u_core.r_direct$_DFFE_PP_ SE ) ( u_core.r_direct$_DFFE_PP_ SI ) ( r_plain$_DFF_P_ SE ) ( r_plain$_DFF_P_ SI ) ( r_buffered$_DFFE_PP_ SE ) ( r_buffered$_DFFE_PP_ SI ) ( _18_ L ) ( spare_0_inv A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1080 ) ( 2000 * ) ;
    - gclk ( u_gate.u_icg GCLK ) ( r_plain$_DFF_P_ CLK ) ( r_buffered$_DFFE_PP_ CLK ) + USE SIGNAL
      + ROUTED M2 ( 1000 1080 ) ( 2000 * ) ;
    - ram_out ( u_mem.u_ram dout[0] ) ( _14_ A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1080 ) ( 2000 * ) ;
    - d_hold ( u_core.r_hold$_DFFE_PP_ D ) ( u_core/_10_ Y ) + USE SIGNAL
      + ROUTED M2 ( 1000 1080 ) ( 2000 * ) ;
    - q_hold_n ( u_core.r_hold$_DFFE_PP_ QN ) ( u_core/_11_ A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1080 ) ( 2000 * ) ;
    - q_hold ( u_core/_11_ Y ) ( u_core/_10_ B2 ) + USE SIGNAL
      + ROUTED M2 ( 1000 1080 ) ( 2000 * ) ;
    - en_n ( u_core/_10_ B1 ) ( u_core/_12_ A1 ) ( _17_ A1 ) + USE SIGNAL
      + ROUTED M2 ( 1000 1080 ) ( 2000 * ) ;
    - d_direct ( u_core.r_direct$_DFFE_PP_ D ) ( u_core/_12_ Y ) + USE SIGNAL
      + ROUTED M2 ( 1000 1080 ) ( 2000 * ) ;
    - q_direct_n ( u_core.r_direct$_DFFE_PP_ QN ) ( u_core/_12_ A2 ) + USE SIGNAL
      + ROUTED M2 ( 1000 1080 ) ( 2000 * ) ;
    - din_buf ( r_plain$_DFF_P_ D ) ( _13_ Y ) + USE SIGNAL
      + ROUTED M2 ( 1000 1080 ) ( 2000 * ) ;
    - plain_n ( r_plain$_DFF_P_ QN ) ( _14_ B ) + USE SIGNAL
      + ROUTED M2 ( 1000 1080 ) ( 2000 * ) ;
    - d_buf ( r_buffered$_DFFE_PP_ D ) ( hold1 Y ) + USE SIGNAL
      + ROUTED M2 ( 1000 1080 ) ( 2000 * ) ;
    - buf_n ( r_buffered$_DFFE_PP_ QN ) ( _17_ A2 ) + USE SIGNAL
      + ROUTED M2 ( 1000 1080 ) ( 2000 * ) ;
    - d_mux ( hold1 A ) ( _17_ Y ) + USE SIGNAL
      + ROUTED M2 ( 1000 1080 ) ( 2000 * ) ;
END NETS
END DESIGN
