VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rio_switch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 166320 166320 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 3000 BY 1 STEP 54 0 ;

COMPONENTS 2 ;
- u_lg0 lane_group + FIXED ( 0 0 ) N ;
- cell_0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS

END DESIGN
