VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 260000 ) ;
ROW row_0 CoreSite 0 0 N DO 500 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 0 252000 FS DO 500 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
- u_group0 swr_port_group + FIXED ( 0 0 ) N ;
- u_group1 swr_port_group + FIXED ( 140000 0 ) N ;
- u_group2 swr_port_group + FIXED ( 0 150000 ) FS ;
- u_group3 swr_port_group + FIXED ( 140000 150000 ) FS ;
- spine_buffer sg13g2_buf_1 + PLACED ( 50000 120960 ) N ;
- channel_buffer sg13g2_buf_1 + PLACED ( 118080 49140 ) N ;
END COMPONENTS
END DESIGN
