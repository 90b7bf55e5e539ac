VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
NETS 0 ;
END NETS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal2 8000 + SHAPE STRIPE ( 20000 10000 ) ( 20000 190000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 30000 10000 ) ( 30000 190000 ) ;
END SPECIALNETS
END DESIGN
