# expect: macro tiles
# message: is not west of
# Banks 1 and 2 trade tiles, so the south row is out of bank order
# written by tests/cases/floorplan/make_good.py
COMPONENTS 10 ;
    - u_bank\[1\].u_tile.u_buffer.u_array.u_macro fakeram7_64x256 + FIXED ( 233780 44730 ) N ;
    - u_bank\[1\].u_tile.u_filter.u_array.u_macro fakeram7_256x32 + FIXED ( 258670 2250 ) N ;
    - u_bank\[1\].u_tile.u_waiter.u_array.u_macro fakeregfile_128x64 + FIXED ( 233780 10650 ) N ;
    - u_bank\[1\].u_tile.u_predictor.g_array\[0\].u_array.u_macro fakeram_256x64 + FIXED ( 188056 49530 ) FN ;
    - u_bank\[1\].u_tile.u_predictor.g_array\[1\].u_array.u_macro fakeram_256x64 + FIXED ( 188056 7050 ) FN ;
    - u_bank\[2\].u_tile.u_buffer.u_array.u_macro fakeram7_64x256 + FIXED ( 107082 44730 ) FN ;
    - u_bank\[2\].u_tile.u_filter.u_array.u_macro fakeram7_256x32 + FIXED ( 107082 2250 ) FN ;
    - u_bank\[2\].u_tile.u_waiter.u_array.u_macro fakeregfile_128x64 + FIXED ( 131972 10650 ) FN ;
    - u_bank\[2\].u_tile.u_predictor.g_array\[0\].u_array.u_macro fakeram_256x64 + FIXED ( 169336 49530 ) N ;
    - u_bank\[2\].u_tile.u_predictor.g_array\[1\].u_array.u_macro fakeram_256x64 + FIXED ( 169336 7050 ) N ;
END COMPONENTS
