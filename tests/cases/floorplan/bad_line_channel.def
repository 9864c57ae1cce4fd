# expect: macro tiles
# message: line channel 9.79 um between banks 0 and 1 is narrower
# The predictors of bank 1, mirrored beside the line channel, 2.2 um west, which narrows the line channel to 9.79 um
# written by tests/cases/floorplan/make_good.py
COMPONENTS 2 ;
    - u_bank\[1\].u_tile.u_predictor.g_array\[0\].u_array.u_macro fakeram_256x64 + FIXED ( 105882 49530 ) FN + HALO 5000 5000 5000 5000 ;
    - u_bank\[1\].u_tile.u_predictor.g_array\[1\].u_array.u_macro fakeram_256x64 + FIXED ( 105882 7050 ) FN + HALO 5000 5000 5000 5000 ;
END COMPONENTS
