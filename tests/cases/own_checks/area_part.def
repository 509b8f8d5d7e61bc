VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW row_0 CoreSite 0 0 N DO 200 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 0 94500 FS DO 200 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
- hold1 sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;
- hold2 sg13g2_dlygate4sd3_1 + PLACED ( 10080 0 ) N ;
- hold3 sg13g2_dlygate4sd3_1 + PLACED ( 20160 0 ) N ;
- link_buffer sg13g2_buf_1 + PLACED ( 30240 0 ) N ;
- fill1 sg13g2_fill_8 + PLACED ( 40320 0 ) N ;
END COMPONENTS
END DESIGN
