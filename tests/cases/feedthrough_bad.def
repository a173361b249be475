VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

COMPONENTS 2 ;
- ff_south DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 17010 ) N ;
- ff_north DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 17280 ) FS ;
END COMPONENTS

PINS 5 ;
- bridge_outer_in[0] + NET bridge_outer_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + FIXED ( 5004 42 ) N ;
- bridge_spine_out[0] + NET bridge_spine_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + FIXED ( 5004 19958 ) N ;
- bridge_spine_in[0] + NET bridge_spine_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + FIXED ( 5052 19958 ) N ;
- bridge_outer_out[0] + NET bridge_outer_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + FIXED ( 5052 42 ) N ;
- bridge_outer_in[1] + NET bridge_outer_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + FIXED ( 5148 42 ) N ;
END PINS

NETS 5 ;
- bridge_outer_in[0] ( PIN bridge_outer_in[0] ) ( ff_south D ) + USE SIGNAL
  + ROUTED M5 ( 5004 0 ) ( * 8000 ) VIA56
  NEW M6 ( 5004 8000 ) ( 5100 * ) VIA56
  NEW M5 ( 5100 8000 ) ( * 17145 ) VIA45
  NEW M4 ( 5100 17145 ) VIA34
  NEW M3 ( 5100 17145 ) VIA23
  NEW M2 ( 5100 17145 ) VIA12 ;
- bridge_spine_out[0] ( PIN bridge_spine_out[0] ) ( ff_south QN ) + USE SIGNAL
  + ROUTED M5 ( 5004 20000 ) ( * 17145 ) VIA45
  NEW M4 ( 5004 17145 ) ( 5910 * ) VIA34
  NEW M3 ( 5910 17145 ) VIA23
  NEW M2 ( 5910 17145 ) VIA12 ;
- bridge_spine_in[0] ( PIN bridge_spine_in[0] ) ( ff_north D ) + USE SIGNAL
  + ROUTED M5 ( 5052 20000 ) ( * 17415 ) VIA45
  NEW M4 ( 5052 17415 ) ( 5112 * ) VIA34
  NEW M3 ( 5112 17415 ) VIA23
  NEW M2 ( 5112 17415 ) VIA12 ;
- bridge_outer_out[0] ( PIN bridge_outer_out[0] ) ( ff_north QN ) + USE SIGNAL ;
- bridge_outer_in[1] ( PIN bridge_outer_in[1] ) + USE SIGNAL
  + ROUTED M5 ( 5148 0 ) ( * 2000 ) ;
END NETS

END DESIGN
