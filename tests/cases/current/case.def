VERSION 5.8 ;
DESIGN current_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 7560 ) ;
ROW row_0 CoreSite 0 0 N DO 40 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 0 3780 FS DO 40 BY 1 STEP 480 0 ;
VIAS 1 ;
    - via1_2_2000_440_1_4_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 4  ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 20000 3780 )
      NEW Metal2 2000 + SHAPE STRIPE ( 10000 0 ) ( 10000 7560 )
      NEW Metal1 0 + SHAPE STRIPE ( 10000 3780 ) via1_2_2000_440_1_4_410_410 ;
END SPECIALNETS
END DESIGN
