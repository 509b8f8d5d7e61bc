VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO swr_port_group
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN swr_port_group 0 0 ;
  SIZE 100 BY 100 ;
END swr_port_group

END LIBRARY
