# expect: macro columns
# message: logic channel 23.50 um is narrower
# Bank 2's predictors 5.5 um west, which narrows its logic channel to 23.50 um
# written by tests/cases/floorplan/make_good.py
COMPONENTS 2 ;
    - u_bank\[2\].u_tile.u_predictor.g_array\[0\].u_array.u_macro fakeram_256x64 + FIXED ( 243810 49530 ) N + HALO 5000 5000 5000 5000 ;
    - u_bank\[2\].u_tile.u_predictor.g_array\[1\].u_array.u_macro fakeram_256x64 + FIXED ( 243810 7050 ) N + HALO 5000 5000 5000 5000 ;
END COMPONENTS
