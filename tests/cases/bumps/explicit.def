# Bump case: straps with explicit coordinates
VERSION 5.8 ;
DESIGN spex ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 12500 2000 ) ( 12500 98000 )
      NEW M9 1600 + SHAPE STRIPE ( 20000 2000 ) ( 20000 98000 )
      NEW M9 1600 + SHAPE STRIPE ( 62500 2000 ) ( 62500 98000 )
      NEW M8 1600 + SHAPE STRIPE ( 2000 12500 ) ( 98000 12500 )
      NEW M8 1600 + SHAPE STRIPE ( 2000 62500 ) ( 98000 62500 )
      NEW M8 0 + SHAPE STRIPE ( 12500 12500 ) via8_9
      NEW M8 0 + SHAPE STRIPE ( 12500 62500 ) via8_9
      NEW M8 0 + SHAPE STRIPE ( 20000 12500 ) via8_9
      NEW M8 0 + SHAPE STRIPE ( 20000 62500 ) via8_9
      NEW M8 0 + SHAPE STRIPE ( 62500 12500 ) via8_9
      NEW M8 0 + SHAPE STRIPE ( 62500 62500 ) via8_9 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 37500 2000 ) ( 37500 98000 )
      NEW M9 1600 + SHAPE STRIPE ( 87500 2000 ) ( 87500 98000 )
      NEW M8 1600 + SHAPE STRIPE ( 2000 37500 ) ( 98000 37500 )
      NEW M8 1600 + SHAPE STRIPE ( 2000 87500 ) ( 98000 87500 )
      NEW M8 0 + SHAPE STRIPE ( 37500 37500 ) via8_9
      NEW M8 0 + SHAPE STRIPE ( 37500 87500 ) via8_9
      NEW M8 0 + SHAPE STRIPE ( 87500 37500 ) via8_9
      NEW M8 0 + SHAPE STRIPE ( 87500 87500 ) via8_9 ;
END SPECIALNETS
END DESIGN
