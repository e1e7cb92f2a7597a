VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN strap_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
VIAS 1 ;
    - strap_via_2x2 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 500 500 500 500  + ROWCOL 2 2  ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 10000 + SHAPE RING ( 50000 20000 ) ( 50000 180000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 10000 100000 ) ( 55000 100000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 100000 ) strap_via_2x2 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 10000 + SHAPE RING ( 70000 20000 ) ( 70000 180000 ) ;
END SPECIALNETS
END DESIGN
