VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
TRACKS X 32 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 40 DO 249 STEP 80 LAYER M8 ;
VIAS 1 ;
    - via7_8_544_288 + VIARULE M8_M7 + CUTSIZE 32 32 + LAYERS M7 V7 M8 + CUTSPACING 48 48 + ENCLOSURE 8 8 8 8 + ROWCOL 1 2 ;
END VIAS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -272 -9000 ) ( 272 9000 )
        + FIXED ( 10000 10000 ) N ;
    - s_req_valid + NET s_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 19988 5000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 10000 1000 ) ( 10000 19000 )
      NEW M8 288 + SHAPE STRIPE ( 1000 10000 ) ( 19000 10000 )
      NEW M7 0 + SHAPE STRIPE ( 10000 10000 ) via7_8_544_288 ;
END SPECIALNETS
NETS 1 ;
    - s_req_valid ( PIN s_req_valid )
      + ROUTED M5 ( 19988 5000 ) ( 15000 * ) VIA56
      NEW M6 ( 15000 5000 ) ( * 8000 ) VIA67
      NEW M7 ( 15000 8000 ) ( * 9000 ) VIA78 ;
END NETS
END DESIGN
