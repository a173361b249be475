VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rio_switch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 532008 397710 ) ;

COMPONENTS 9 ;
- u_lg0 lane_group + FIXED ( 4524 4535 ) N ;
- u_lg1 lane_group + FIXED ( 182844 4535 ) N ;
- u_lg2 lane_group + FIXED ( 363164 4535 ) N ;
- u_lg3 lane_group + FIXED ( 4524 226855 ) FS ;
- u_lg4 lane_group + FIXED ( 182844 226855 ) FS ;
- u_lg5 lane_group + FIXED ( 363164 226855 ) FS ;
- spine_cell0 INVx1_ASAP7_75t_R + PLACED ( 80028 198720 ) N ;
- spine_cell1 INVx1_ASAP7_75t_R + PLACED ( 265950 198720 ) N ;
- spine_cell2 INVx1_ASAP7_75t_R + PLACED ( 450036 198720 ) N ;
END COMPONENTS

END DESIGN
