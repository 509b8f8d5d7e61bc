VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN swr_port_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 600000 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 1166 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 573300 FS DO 1166 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
- u_table.u_sram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20160 22680 ) E ;
- flop_near_table sg13g2_sdfrbpq_1 + PLACED ( 160000 200000 ) N ;
- flop_without_scan sg13g2_dfrbpq_1 + PLACED ( 300000 300000 ) N ;
- u_sync.first_stage sg13g2_sdfrbpq_1 + PLACED ( 400000 400000 ) N ;
END COMPONENTS
PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER Metal3 ( -100 -400 ) ( 100 400 ) + PLACED ( 400 300000 ) E ;
- rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 300000 599600 ) N ;
- req_valid[0] + NET req_valid[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal5 ( -100 -400 ) ( 100 400 ) + PLACED ( 350000 599600 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 320000 599600 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 330000 599600 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 340000 599600 ) N ;
END PINS
NETS 6 ;
- clk ( PIN clk ) ( flop_near_table CLK ) ( flop_without_scan CLK ) ( u_sync.first_stage CLK ) ;
- rx_data[0] ( PIN rx_data[0] ) ( flop_without_scan D ) ;
- scan_en ( PIN scan_en ) ( flop_near_table SCE ) ( u_sync.first_stage SCE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( flop_near_table SCD ) ;
- chain_0 ( flop_near_table Q ) ( u_sync.first_stage SCD )
  + ROUTED TopMetal1 ( 160000 200000 ) ( 400000 * ) ;
- scan_out[0] ( u_sync.first_stage Q ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
