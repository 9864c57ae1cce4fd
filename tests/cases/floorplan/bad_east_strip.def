# expect: macro tiles
# message: east strip 4.78 um is narrower
# Bank 2's predictors 1.4 um east, into the free strip along the east edge
# written by tests/cases/floorplan/make_good.py
COMPONENTS 2 ;
    - u_bank\[2\].u_tile.u_predictor.g_array\[0\].u_array.u_macro fakeram_256x64 + FIXED ( 250710 49530 ) N + HALO 5000 5000 5000 5000 ;
    - u_bank\[2\].u_tile.u_predictor.g_array\[1\].u_array.u_macro fakeram_256x64 + FIXED ( 250710 7050 ) N + HALO 5000 5000 5000 5000 ;
END COMPONENTS
