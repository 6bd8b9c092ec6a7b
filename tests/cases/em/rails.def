VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rails ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;

PINS 2 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER Metal3 ( -500 -1000 ) ( 500 1000 ) + FIXED ( 59500 20000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + LAYER Metal2 ( -500 -500 ) ( 500 500 ) + FIXED ( 30000 500 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD ( PIN VDD ) + USE POWER
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 60000 10000 )
    NEW Metal2 1000 + SHAPE STRIPE ( 20000 0 ) ( 20000 30000 )
    NEW Metal2 500 + SHAPE STRIPE ( 40000 0 ) ( 40000 30000 )
    NEW Metal3 2000 + SHAPE STRIPE ( 0 20000 ) ( 60000 20000 )
    NEW Metal1 0 + SHAPE STRIPE ( 20000 10000 ) Via1_2cut
    NEW Metal1 0 + SHAPE STRIPE ( 40000 10000 ) Via1_2cut
    NEW Metal2 0 + SHAPE STRIPE ( 20000 20000 ) Via2_1cut
    NEW Metal2 0 + SHAPE STRIPE ( 40000 20000 ) Via2_1cut ;
- VSS ( PIN VSS ) + USE GROUND
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 25000 ) ( 60000 25000 )
    NEW Metal2 1000 + SHAPE STRIPE ( 30000 0 ) ( 30000 28000 )
    NEW Metal1 0 + SHAPE STRIPE ( 30000 25000 ) Via1_2cut ;
END SPECIALNETS

END DESIGN
