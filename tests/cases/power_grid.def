VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vac_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
COMPONENTS 1 ;
    - u_head.u_macro fakeram7_256x32 + FIXED ( 10800 1080 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 10800 0 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 10800 540 )
      NEW M5 120 + SHAPE STRIPE ( 300 0 ) ( 300 10800 )
      NEW M5 120 + SHAPE STRIPE ( 5700 0 ) ( 5700 10800 )
      NEW M6 288 + SHAPE STRIPE ( 0 513 ) ( 21600 513 )
      NEW M6 288 + SHAPE STRIPE ( 0 5913 ) ( 21600 5913 )
      NEW M5 0 + SHAPE STRIPE ( 300 513 ) VIA56 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 10800 270 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 810 ) ( 10800 810 )
      NEW M5 120 + SHAPE STRIPE ( 492 0 ) ( 492 10800 )
      NEW M5 120 + SHAPE STRIPE ( 5892 0 ) ( 5892 10800 )
      NEW M6 288 + SHAPE STRIPE ( 0 897 ) ( 21600 897 )
      NEW M6 288 + SHAPE STRIPE ( 0 6297 ) ( 21600 6297 )
      NEW M5 0 + SHAPE STRIPE ( 492 897 ) VIA56 ;
END SPECIALNETS
END DESIGN
