# expect: macro orientation
# message: is FN, not N
# Bank 1, east of the line channel, laid out like the other tiles instead of mirrored
# written by tests/cases/floorplan/make_good.py
COMPONENTS 5 ;
    - u_bank\[1\].u_tile.u_buffer.u_array.u_macro fakeram7_64x256 + FIXED ( 107082 44730 ) FN + HALO 5000 5000 5000 5000 ;
    - u_bank\[1\].u_tile.u_filter.u_array.u_macro fakeram7_256x32 + FIXED ( 107082 2250 ) FN + HALO 5000 5000 5000 5000 ;
    - u_bank\[1\].u_tile.u_waiter.u_array.u_macro fakeregfile_128x64 + FIXED ( 131972 10650 ) FN + HALO 5000 5000 5000 5000 ;
    - u_bank\[1\].u_tile.u_predictor.g_array\[0\].u_array.u_macro fakeram_256x64 + FIXED ( 169336 49530 ) N + HALO 5000 5000 5000 5000 ;
    - u_bank\[1\].u_tile.u_predictor.g_array\[1\].u_array.u_macro fakeram_256x64 + FIXED ( 169336 7050 ) N + HALO 5000 5000 5000 5000 ;
END COMPONENTS
