# expect: macro tiles
# message: west strip 14.76 um is narrower
# Bank 0's filter 0.2 um west, into the west strip
# written by tests/cases/floorplan/make_good.py
COMPONENTS 1 ;
    - u_bank\[0\].u_tile.u_filter.u_array.u_macro fakeram7_256x32 + FIXED ( 16918 2250 ) FN + HALO 5000 5000 5000 5000 ;
END COMPONENTS
