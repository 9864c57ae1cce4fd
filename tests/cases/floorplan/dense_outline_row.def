# A fragment read over the dense derivative's routed DEF: one more row 5 um above the core, so that the
# core spans 186.71 um of height and the starting utilization falls to about 68%
VERSION 5.8 ;
DESIGN oarlock ;
UNITS DISTANCE MICRONS 1000 ;
ROW ROW_outline_test asap7sc7p5t 2160 188600 N DO 4705 BY 1 STEP 54 0 ;
END DESIGN
