VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gap_rows ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20088 8100 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 372 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 FS DO 372 BY 1 STEP 54 0 ;
ROW row_20 asap7sc7p5t 0 5400 N DO 372 BY 1 STEP 54 0 ;
ROW row_21 asap7sc7p5t 0 5670 FS DO 372 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- inv_a INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- inv_b INVx1_ASAP7_75t_R + PLACED ( 1134 0 ) N ;
- inv_c INVx1_ASAP7_75t_R + PLACED ( 2160 5400 ) N ;
END COMPONENTS
END DESIGN
