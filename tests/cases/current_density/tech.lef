VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER TopMetal1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 1.64 ;
  DCCURRENTDENSITY AVERAGE 15 ;
END TopMetal1

LAYER TopVia2
  TYPE CUT ;
  WIDTH 0.9 ;
  DCCURRENTDENSITY AVERAGE 10 ;
END TopVia2

LAYER TopMetal2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 2 ;
  DCCURRENTDENSITY AVERAGE 16 ;
END TopMetal2

END LIBRARY
