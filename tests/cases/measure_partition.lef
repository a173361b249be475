VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lane_group
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 166.32 BY 166.32 ;
END lane_group

END LIBRARY
