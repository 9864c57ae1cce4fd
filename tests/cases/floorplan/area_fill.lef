# Two core cells that stand for the placed logic of the good case, so that it reaches the 62% utilization
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO AREA_FILL_SPINE
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 275.94 BY 27.0 ;
  SITE asap7sc7p5t ;
END AREA_FILL_SPINE

MACRO AREA_FILL_STRIP
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 12.96 BY 150.12 ;
  SITE asap7sc7p5t ;
END AREA_FILL_STRIP

END LIBRARY
