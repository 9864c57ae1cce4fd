# expect: macro tiles
# message: spine 14.04 um is narrower
# A predictor of bank 4 one row lower, into the spine
# written by tests/cases/floorplan/make_good.py
COMPONENTS 1 ;
    - u_bank\[4\].u_tile.u_predictor.g_array\[0\].u_array.u_macro fakeram_256x64 + FIXED ( 108082 105570 ) FN + HALO 5000 5000 5000 5000 ;
END COMPONENTS
