# expect: macro orientation
# message: is FN, not N
# A predictor of bank 0 mirrored like the west column, so its pins face the line channel
# written by tests/cases/floorplan/make_good.py
COMPONENTS 1 ;
    - u_bank\[0\].u_tile.u_predictor.g_array\[0\].u_array.u_macro fakeram_256x64 + FIXED ( 79372 49530 ) FN + HALO 5000 5000 5000 5000 ;
END COMPONENTS
