# expect: macro tiles
# message: is not above
# Bank 4 in the free north-east slot, above bank 2 instead of bank 1
# written by tests/cases/floorplan/make_good.py
COMPONENTS 5 ;
    - u_bank\[4\].u_tile.u_buffer.u_array.u_macro fakeram7_64x256 + FIXED ( 233780 105840 ) N + HALO 5000 5000 5000 5000 ;
    - u_bank\[4\].u_tile.u_filter.u_array.u_macro fakeram7_256x32 + FIXED ( 258670 153120 ) N + HALO 5000 5000 5000 5000 ;
    - u_bank\[4\].u_tile.u_waiter.u_array.u_macro fakeregfile_128x64 + FIXED ( 233780 153120 ) N + HALO 5000 5000 5000 5000 ;
    - u_bank\[4\].u_tile.u_predictor.g_array\[0\].u_array.u_macro fakeram_256x64 + FIXED ( 188056 105840 ) FN + HALO 5000 5000 5000 5000 ;
    - u_bank\[4\].u_tile.u_predictor.g_array\[1\].u_array.u_macro fakeram_256x64 + FIXED ( 188056 148320 ) FN + HALO 5000 5000 5000 5000 ;
END COMPONENTS
