VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 540 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 60 BY 1 STEP 54 0 ;

COMPONENTS 36 ;
- cell_0_0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- cell_0_1 INVx1_ASAP7_75t_R + PLACED ( 162 0 ) N ;
- cell_0_2 INVx1_ASAP7_75t_R + PLACED ( 324 0 ) N ;
- cell_0_3 INVx1_ASAP7_75t_R + PLACED ( 486 0 ) N ;
- cell_0_4 INVx1_ASAP7_75t_R + PLACED ( 648 0 ) N ;
- cell_0_5 INVx1_ASAP7_75t_R + PLACED ( 810 0 ) N ;
- cell_0_6 INVx1_ASAP7_75t_R + PLACED ( 972 0 ) N ;
- cell_0_7 INVx1_ASAP7_75t_R + PLACED ( 1134 0 ) N ;
- cell_0_8 INVx1_ASAP7_75t_R + PLACED ( 1296 0 ) N ;
- cell_0_9 INVx1_ASAP7_75t_R + PLACED ( 1458 0 ) N ;
- cell_0_10 INVx1_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
- cell_0_11 INVx1_ASAP7_75t_R + PLACED ( 1782 0 ) N ;
- cell_0_12 INVx1_ASAP7_75t_R + PLACED ( 1944 0 ) N ;
- cell_0_13 INVx1_ASAP7_75t_R + PLACED ( 2106 0 ) N ;
- cell_0_14 INVx1_ASAP7_75t_R + PLACED ( 2268 0 ) N ;
- cell_0_15 INVx1_ASAP7_75t_R + PLACED ( 2430 0 ) N ;
- cell_0_16 INVx1_ASAP7_75t_R + PLACED ( 2592 0 ) N ;
- cell_0_17 INVx1_ASAP7_75t_R + PLACED ( 2754 0 ) N ;
- cell_1_0 INVx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
- cell_1_1 INVx1_ASAP7_75t_R + PLACED ( 162 270 ) FS ;
- cell_1_2 INVx1_ASAP7_75t_R + PLACED ( 324 270 ) FS ;
- cell_1_3 INVx1_ASAP7_75t_R + PLACED ( 486 270 ) FS ;
- cell_1_4 INVx1_ASAP7_75t_R + PLACED ( 648 270 ) FS ;
- cell_1_5 INVx1_ASAP7_75t_R + PLACED ( 810 270 ) FS ;
- cell_1_6 INVx1_ASAP7_75t_R + PLACED ( 972 270 ) FS ;
- cell_1_7 INVx1_ASAP7_75t_R + PLACED ( 1134 270 ) FS ;
- cell_1_8 INVx1_ASAP7_75t_R + PLACED ( 1296 270 ) FS ;
- cell_1_9 INVx1_ASAP7_75t_R + PLACED ( 1458 270 ) FS ;
- cell_1_10 INVx1_ASAP7_75t_R + PLACED ( 1620 270 ) FS ;
- cell_1_11 INVx1_ASAP7_75t_R + PLACED ( 1782 270 ) FS ;
- cell_1_12 INVx1_ASAP7_75t_R + PLACED ( 1944 270 ) FS ;
- cell_1_13 INVx1_ASAP7_75t_R + PLACED ( 2106 270 ) FS ;
- cell_1_14 INVx1_ASAP7_75t_R + PLACED ( 2268 270 ) FS ;
- cell_1_15 INVx1_ASAP7_75t_R + PLACED ( 2430 270 ) FS ;
- cell_1_16 INVx1_ASAP7_75t_R + PLACED ( 2592 270 ) FS ;
- cell_1_17 INVx1_ASAP7_75t_R + PLACED ( 2754 270 ) FS ;
END COMPONENTS

END DESIGN
