# written by tests/cases/floorplan/make_good.py
# Core cells that stand for the placed logic of the good cases, so that they reach 62% utilization
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO AREA_FILL_4374_184680
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 4.374 BY 184.68 ;
  SITE asap7sc7p5t ;
END AREA_FILL_4374_184680

MACRO AREA_FILL_12798_27000
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 12.798 BY 27 ;
  SITE asap7sc7p5t ;
END AREA_FILL_12798_27000

MACRO AREA_FILL_12798_44550
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 12.798 BY 44.55 ;
  SITE asap7sc7p5t ;
END AREA_FILL_12798_44550

MACRO AREA_FILL_12798_87750
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 12.798 BY 87.75 ;
  SITE asap7sc7p5t ;
END AREA_FILL_12798_87750

MACRO AREA_FILL_14310_187110
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 14.31 BY 187.11 ;
  SITE asap7sc7p5t ;
END AREA_FILL_14310_187110

MACRO AREA_FILL_14310_229770
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 14.31 BY 229.77 ;
  SITE asap7sc7p5t ;
END AREA_FILL_14310_229770

MACRO AREA_FILL_17766_87750
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 17.766 BY 87.75 ;
  SITE asap7sc7p5t ;
END AREA_FILL_17766_87750

MACRO AREA_FILL_255096_12690
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 255.096 BY 12.69 ;
  SITE asap7sc7p5t ;
END AREA_FILL_255096_12690

MACRO AREA_FILL_315090_55350
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 315.09 BY 55.35 ;
  SITE asap7sc7p5t ;
END AREA_FILL_315090_55350

END LIBRARY
