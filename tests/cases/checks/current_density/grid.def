VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 2 ;
    - via1_2_1x5 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
    - via4_5_4x6 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 110 85 50 85  + ROWCOL 4 6  ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 100000 10000 )
      NEW Metal2 2200 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal5 1800 + SHAPE STRIPE ( 0 60000 ) ( 100000 60000 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 10000 ) via1_2_1x5
      NEW Metal4 0 + SHAPE STRIPE ( 20000 60000 ) via4_5_4x6 ;
END SPECIALNETS
END DESIGN
