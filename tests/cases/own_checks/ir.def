VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_ir ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 7560 ) ;
ROW row_0 CoreSite 0 0 N DO 42 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
- first_buffer sg13g2_buf_1 + PLACED ( 0 0 ) N ;
- second_buffer sg13g2_buf_1 + PLACED ( 10080 0 ) N ;
END COMPONENTS
PINS 2 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER Metal1 ( -500 -220 ) ( 500 220 ) + FIXED ( 500 3780 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + LAYER Metal1 ( -500 -220 ) ( 500 220 ) + FIXED ( 500 0 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD ) + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 20160 3780 ) + USE POWER ;
- VSS ( * VSS ) + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 20160 0 ) + USE GROUND ;
END SPECIALNETS
END DESIGN
