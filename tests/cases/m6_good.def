VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 360000 150000 ) ;
TRACKS X 60 DO 7500 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 2343 STEP 64 LAYER M6 ;
COMPONENTS 1 ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 1000 40000 ) N ;
END COMPONENTS
BLOCKAGES 3 ;
    - LAYER M6 RECT ( 0 0 ) ( 360000 25500 ) ;
    - LAYER M6 RECT ( 0 124500 ) ( 360000 150000 ) ;
    - PLACEMENT RECT ( 0 50000 ) ( 2000 90000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 30000 ) ( 360000 30000 )
      NEW M6 288 + SHAPE STRIPE ( 0 35400 ) ( 360000 35400 )
      NEW M6 288 + SHAPE STRIPE ( 0 40800 ) ( 360000 40800 )
      NEW M6 288 + SHAPE STRIPE ( 0 46200 ) ( 360000 46200 )
      NEW M6 288 + SHAPE STRIPE ( 0 51600 ) ( 360000 51600 )
      NEW M6 288 + SHAPE STRIPE ( 0 57000 ) ( 360000 57000 )
      NEW M6 288 + SHAPE STRIPE ( 0 62400 ) ( 360000 62400 )
      NEW M6 288 + SHAPE STRIPE ( 0 67800 ) ( 360000 67800 )
      NEW M6 288 + SHAPE STRIPE ( 0 73200 ) ( 360000 73200 )
      NEW M6 288 + SHAPE STRIPE ( 0 78600 ) ( 360000 78600 )
      NEW M6 288 + SHAPE STRIPE ( 0 84000 ) ( 360000 84000 )
      NEW M6 288 + SHAPE STRIPE ( 0 89400 ) ( 360000 89400 )
      NEW M6 288 + SHAPE STRIPE ( 0 94800 ) ( 360000 94800 )
      NEW M6 288 + SHAPE STRIPE ( 0 100200 ) ( 360000 100200 )
      NEW M6 288 + SHAPE STRIPE ( 0 105600 ) ( 360000 105600 )
      NEW M6 288 + SHAPE STRIPE ( 0 111000 ) ( 360000 111000 )
      NEW M6 288 + SHAPE STRIPE ( 0 116400 ) ( 360000 116400 )
      ;
END SPECIALNETS
NETS 1 ;
    - n1 ( u_buffer Y )
      + ROUTED M5 ( 1000 40000 ) ( * 60000 ) VIA56
      NEW M6 ( 1000 60016 ) ( 9000 * ) ;
END NETS
END DESIGN
