VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 69120 54000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 20000 43000 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 garbage ;
COMPONENTS 3 ;
    - u_warp.g_tile[0].u_tile_buffer.u_macro fakeram_256x64 + FIXED ( 10000 11840 ) FS ;
    - u_prefilter.g_line[0].u_line_buffer.u_macro fakeram_256x64 + FIXED ( 40000 11840 ) N ;
    - u_fit.count_q[0] DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
END COMPONENTS
PINS 3 ;
    - m_axi_araddr[0] + NET m_axi_araddr[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + PLACED ( 0 20000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -24 ) ( 12 24 )
        + PLACED ( 10000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -272 -20000 ) ( 272 20000 )
        + FIXED ( 30000 27000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M8 544 + SHAPE STRIPE ( 30000 7000 ) ( 30000 47000 ) ;
END SPECIALNETS
END DESIGN
