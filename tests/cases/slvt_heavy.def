VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 500 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_clk_root BUFx4_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_cg_req.u_cell ICGx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_cg_data.u_cell ICGx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_cg_epoch.u_cell ICGx1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - u_cg_log.u_cell ICGx1_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - u_cg_buf.u_cell ICGx1_ASAP7_75t_R + PLACED ( 11880 1080 ) N ;
    - u_cg_macro.u_cell ICGx1_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;
    - u_cg_free.u_cell ICGx1_ASAP7_75t_R + PLACED ( 16200 1080 ) N ;
    - u_spare_0 INVx1_ASAP7_75t_SL + PLACED ( 18360 1080 ) N ;
    - u_spare_1 INVx1_ASAP7_75t_SL + PLACED ( 20520 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_clk_root A ) + USE CLOCK ;
    - clk_trunk ( u_clk_root Y ) ( u_cg_req.u_cell CLK ) ( u_cg_data.u_cell CLK ) ( u_cg_epoch.u_cell CLK ) ( u_cg_log.u_cell CLK ) ( u_cg_buf.u_cell CLK ) ( u_cg_macro.u_cell CLK ) ( u_cg_free.u_cell CLK ) + USE CLOCK
      + ROUTED M3 ( 1500 1200 ) ( 21500 1200 ) ;
END NETS
END DESIGN
