VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN narrow_stripe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 3 ;
    - via7_8_32_1600_21_1_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 0 0 11 4  + ROWCOL 21 1  ;
    - via7_8_544_1600_21_7_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 4  + ROWCOL 21 7  ;
    - via78_bare + RECT M7 ( -16 -16 ) ( 16 16 ) + RECT V7 ( -16 -16 ) ( 16 16 ) + RECT M8 ( -27 -20 ) ( 27 20 ) ;
END VIAS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 32 + SHAPE STRIPE ( 1296 6453 ) ( 1296 8080 )
      NEW M7 0 + SHAPE STRIPE ( 1296 7280 ) via7_8_32_1600_21_1_78_78
      NEW M7 544 + SHAPE STRIPE ( 2080 0 ) ( 2080 20000 )
      NEW M7 0 + SHAPE STRIPE ( 2080 7280 ) via7_8_544_1600_21_7_78_78
      NEW M8 1600 + SHAPE STRIPE ( 0 7280 ) ( 20000 7280 ) ;
END SPECIALNETS
NETS 2 ;
    - wide_end + USE SIGNAL
      + ROUTED M7 ( 10000 1000 ) ( 10000 3000 ) VIA78
      NEW M8 ( 10000 3000 ) ( 12000 3000 ) ;
    - bare_end + USE SIGNAL
      + ROUTED M8 ( 12000 5000 ) ( 14000 5000 ) via78_bare ;
END NETS
END DESIGN
