VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top_ir_sparse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 1 ;
    - u_lg0 lane_group + FIXED ( 10000 5000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 544 + SHAPE STRIPE ( 12000 0 ) ( 12000 30000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M7 544 + SHAPE STRIPE ( 28000 0 ) ( 28000 30000 ) ;
END SPECIALNETS
END DESIGN
