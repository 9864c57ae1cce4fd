# expect: macro tiles
# message: spine 56.70 um is narrower
# base: good_7.def
# A predictor of bank 5 one row lower, into the spine of the seven-bank die
# written by tests/cases/floorplan/make_good.py
COMPONENTS 1 ;
    - u_bank\[5\].u_tile.u_predictor.g_array\[0\].u_array.u_macro fakeram_256x64 + FIXED ( 149410 148230 ) N + HALO 5000 5000 5000 5000 ;
END COMPONENTS
