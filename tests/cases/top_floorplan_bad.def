VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sru_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 210600 ) ;
COMPONENTS 5 ;
- partition\[0\].u_module sru_module + FIXED ( 3456 8640 ) N ;
- partition\[1\].u_module sru_module + FIXED ( 65664 8640 ) FS ;
- partition\[2\].u_module sru_module + FIXED ( 136944 17280 ) N ;
- u_dispatch/stray BUFx2_ASAP7_75t_R + PLACED ( 61560 60000 ) N ;
- u_merge/kept BUFx2_ASAP7_75t_R + PLACED ( 100000 180000 ) N ;
END COMPONENTS
PINS 7 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -100 ) ( 12 100 )
  + FIXED ( 60000 210500 ) N ;
- fab_tx_flit[0] + NET fab_tx_flit[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -100 ) ( 12 100 )
  + PLACED ( 100000 100 ) N ;
- phy_tx_data[0] + NET phy_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -100 ) ( 12 100 )
  + FIXED ( 24000 100 ) N ;
- phy_tx_data[129] + NET phy_tx_data[129] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -100 ) ( 12 100 )
  + FIXED ( 85776 100 ) N ;
- ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -100 -12 ) ( 100 12 )
  + PLACED ( 199900 150000 ) N ;
- ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -100 -12 ) ( 100 12 )
  + PLACED ( 199900 50000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M8 ( -20 -100 ) ( 20 100 )
  + PLACED ( 130000 210500 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD ) + ROUTED M9 1600 + SHAPE STRIPE ( 1800 0 ) ( 1800 210600 ) + USE POWER ;
- scan_en ( PIN scan_en ) + ROUTED M8 1600 + SHAPE STRIPE ( 0 200000 ) ( 200000 200000 ) + USE SIGNAL ;
END SPECIALNETS
NETS 5 ;
- clk ( PIN clk ) ;
- fab_tx_flit[0] ( PIN fab_tx_flit[0] ) ( u_merge/kept A ) ;
- phy_tx_data[0] ( PIN phy_tx_data[0] ) ( partition\[0\].u_module phy_tx_data[0] ) ;
- phy_tx_data[129] ( PIN phy_tx_data[129] ) ( partition\[1\].u_module phy_tx_data[1] ) ;
- ring_in_valid ( PIN ring_in_valid ) ( u_merge/kept A )
  + ROUTED M8 ( 100000 180000 ) ( 199900 * ) ;
END NETS
END DESIGN
