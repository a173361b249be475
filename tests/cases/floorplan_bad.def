VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150120 160000 ) ;
ROW row_0 asap7sc7p5t 1080 1080 N DO 2700 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 1350 FS DO 2700 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- bank_a fakeram_256x128 + FIXED ( 20000 40000 ) N ;
- bank_b fakeram_256x128 + FIXED ( 60000 40000 ) N ;
- table fakeram7_256x32 + FIXED ( 100000 40000 ) FN ;
- flop_a DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 1080 ) N ;
END COMPONENTS
PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 75000 159800 ) N ;
- lane_rx_data[0] + NET lane_rx_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 30000 159800 ) N ;
- xbar_tx_valid + NET xbar_tx_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 0 ) ( 12 200 ) + FIXED ( 75000 200 ) S ;
- bridge_outer_in[0] + NET bridge_outer_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 10012 200 ) S ;
- bridge_spine_out[0] + NET bridge_spine_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 200 ) + FIXED ( 20012 159800 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER M4 ( -500 -50 ) ( 500 50 ) + FIXED ( 0 80000 ) E ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M5 120 + SHAPE STRIPE ( 20084 40000 ) ( 20084 124000 )
    NEW M5 0 + SHAPE STRIPE ( 20084 68016 ) VIA45 ;
END SPECIALNETS
NETS 5 ;
- clk ( PIN clk ) ( flop_a CLK ) ;
- lane_rx_data[0] ( PIN lane_rx_data[0] ) ( flop_a D ) ;
- xbar_tx_valid ( PIN xbar_tx_valid ) ( flop_a QN ) ;
- bridge_outer_in[0] ( PIN bridge_outer_in[0] ) ;
- bridge_spine_out[0] ( PIN bridge_spine_out[0] ) ;
END NETS
END DESIGN
