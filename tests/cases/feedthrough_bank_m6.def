VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 60000 ) ;

COMPONENTS 5 ;
- u_parse.u_table.u_macro fakeram7_256x32 + FIXED ( 2000 9000 ) N ;
- ff_south DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 57010 ) N ;
- ff_north DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 57280 ) FS ;
- ff_south_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 57010 ) N ;
- ff_north_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 57280 ) FS ;
END COMPONENTS

PINS 9 ;
- bridge_outer_in[0] + NET bridge_outer_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + FIXED ( 5004 42 ) N ;
- bridge_spine_out[0] + NET bridge_spine_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + FIXED ( 5004 59958 ) N ;
- bridge_spine_in[0] + NET bridge_spine_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + FIXED ( 5052 59958 ) N ;
- bridge_outer_out[0] + NET bridge_outer_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + FIXED ( 5052 42 ) N ;
- bridge_outer_in[1] + NET bridge_outer_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + FIXED ( 5148 42 ) N ;
- bridge_outer_in[2] + NET bridge_outer_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + FIXED ( 5244 42 ) N ;
- bridge_spine_out[2] + NET bridge_spine_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + FIXED ( 5244 59958 ) N ;
- bridge_spine_in[2] + NET bridge_spine_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + FIXED ( 5292 59958 ) N ;
- bridge_outer_out[2] + NET bridge_outer_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -42 ) ( 12 42 )
    + FIXED ( 5292 42 ) N ;
END PINS

NETS 9 ;
- bridge_outer_in[0] ( PIN bridge_outer_in[0] ) ( ff_south D ) + USE SIGNAL
  + ROUTED M5 ( 5004 0 ) ( * 8000 ) VIA56
  NEW M6 ( 5004 8000 ) ( 5100 * ) VIA56
  NEW M5 ( 5100 8000 ) ( * 12000 ) VIA56
  NEW M6 ( 5100 12000 ) ( * 40000 ) VIA56
  NEW M5 ( 5100 40000 ) ( * 57145 ) VIA45
  NEW M4 ( 5100 57145 ) VIA34
  NEW M3 ( 5100 57145 ) VIA23
  NEW M2 ( 5100 57145 ) VIA12 ;
- bridge_spine_out[0] ( PIN bridge_spine_out[0] ) ( ff_south QN ) + USE SIGNAL
  + ROUTED M5 ( 5004 60000 ) ( * 57145 ) VIA45
  NEW M4 ( 5004 57145 ) ( 5910 * ) VIA34
  NEW M3 ( 5910 57145 ) VIA23
  NEW M2 ( 5910 57145 ) VIA12 ;
- bridge_spine_in[0] ( PIN bridge_spine_in[0] ) ( ff_north D ) + USE SIGNAL
  + ROUTED M5 ( 5052 60000 ) ( * 58500 ) VIA56
  NEW M6 ( 5052 58500 ) ( 11052 * ) VIA56
  NEW M5 ( 11052 58500 ) ( * 57415 ) VIA45
  NEW M4 ( 11052 57415 ) ( 5112 * ) VIA34
  NEW M3 ( 5112 57415 ) VIA23
  NEW M2 ( 5112 57415 ) VIA12 ;
- bridge_outer_out[0] ( PIN bridge_outer_out[0] ) ( ff_north QN ) + USE SIGNAL ;
- bridge_outer_in[1] ( PIN bridge_outer_in[1] ) + USE SIGNAL
  + ROUTED M5 ( 5148 0 ) ( * 2000 ) ;
- bridge_outer_in[2] ( PIN bridge_outer_in[2] ) ( ff_south_2 D ) + USE SIGNAL
  + ROUTED M5 ( 5244 0 ) ( * 20000 ) VIA45
  NEW M4 ( 5244 20000 ) VIA34
  NEW M3 ( 5244 20000 ) ( * 30000 ) VIA34
  NEW M4 ( 5244 30000 ) VIA45
  NEW M5 ( 5244 30000 ) ( * 57145 ) VIA45
  NEW M4 ( 5244 57145 ) ( 6720 * ) VIA34
  NEW M3 ( 6720 57145 ) VIA23
  NEW M2 ( 6720 57145 ) VIA12 ;
- bridge_spine_out[2] ( PIN bridge_spine_out[2] ) ( ff_south_2 QN ) + USE SIGNAL
  + ROUTED M5 ( 5244 60000 ) ( * 57145 ) VIA45
  NEW M4 ( 5244 57145 ) ( 7530 * ) VIA34
  NEW M3 ( 7530 57145 ) VIA23
  NEW M2 ( 7530 57145 ) VIA12 ;
- bridge_spine_in[2] ( PIN bridge_spine_in[2] ) ( ff_north_2 D ) + USE SIGNAL
  + ROUTED M5 ( 5292 60000 ) ( * 57415 ) VIA45
  NEW M4 ( 5292 57415 ) ( 6732 * ) VIA34
  NEW M3 ( 6732 57415 ) VIA23
  NEW M2 ( 6732 57415 ) VIA12 ;
- bridge_outer_out[2] ( PIN bridge_outer_out[2] ) ( ff_north_2 QN ) + USE SIGNAL
  + ROUTED M5 ( 5292 0 ) ( * 54000 ) VIA56
  NEW M6 ( 5292 54000 ) ( 7530 * ) VIA56
  NEW M5 ( 7530 54000 ) VIA45
  NEW M4 ( 7530 54000 ) VIA34
  NEW M3 ( 7530 54000 ) ( * 57415 ) VIA23
  NEW M2 ( 7530 57415 ) VIA12 ;
END NETS

END DESIGN
