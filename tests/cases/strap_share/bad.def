# Hand-written bad input of the strap share check: a VDD strap off its
# 12 um place and M7 straps over more than 30% of the tracks.
VERSION 5.8 ;
DESIGN strap_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 20000 ) ;
TRACKS X 32 DO 750 STEP 64 LAYER M7 ;
TRACKS Y 32 DO 312 STEP 64 LAYER M6 ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 544 + SHAPE STRIPE ( 5400 0 ) ( 5400 20000 )
  NEW M7 544 + SHAPE STRIPE ( 17900 0 ) ( 17900 20000 )
  NEW M7 4000 + SHAPE STRIPE ( 30000 0 ) ( 30000 20000 )
  NEW M7 4000 + SHAPE STRIPE ( 40000 0 ) ( 40000 20000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M7 544 + SHAPE STRIPE ( 6600 0 ) ( 6600 20000 )
  NEW M7 544 + SHAPE STRIPE ( 18600 0 ) ( 18600 20000 )
  NEW M7 4000 + SHAPE STRIPE ( 35000 0 ) ( 35000 20000 ) ;
END SPECIALNETS
END DESIGN
