# expect: macro tiles
# message: legal 5 to 9
# Ten banks, the second five over the first
# written by tests/cases/floorplan/make_good.py
COMPONENTS 25 ;
    - u_bank\[5\].u_tile.u_buffer.u_array.u_macro fakeram7_64x256 + FIXED ( 17118 44730 ) FN + HALO 5000 5000 5000 5000 ;
    - u_bank\[5\].u_tile.u_filter.u_array.u_macro fakeram7_256x32 + FIXED ( 17118 2250 ) FN + HALO 5000 5000 5000 5000 ;
    - u_bank\[5\].u_tile.u_waiter.u_array.u_macro fakeregfile_128x64 + FIXED ( 42008 10650 ) FN + HALO 5000 5000 5000 5000 ;
    - u_bank\[5\].u_tile.u_predictor.g_array\[0\].u_array.u_macro fakeram_256x64 + FIXED ( 79372 49530 ) N + HALO 5000 5000 5000 5000 ;
    - u_bank\[5\].u_tile.u_predictor.g_array\[1\].u_array.u_macro fakeram_256x64 + FIXED ( 79372 7050 ) N + HALO 5000 5000 5000 5000 ;
    - u_bank\[6\].u_tile.u_buffer.u_array.u_macro fakeram7_64x256 + FIXED ( 153806 44730 ) N + HALO 5000 5000 5000 5000 ;
    - u_bank\[6\].u_tile.u_filter.u_array.u_macro fakeram7_256x32 + FIXED ( 178696 2250 ) N + HALO 5000 5000 5000 5000 ;
    - u_bank\[6\].u_tile.u_waiter.u_array.u_macro fakeregfile_128x64 + FIXED ( 153806 10650 ) N + HALO 5000 5000 5000 5000 ;
    - u_bank\[6\].u_tile.u_predictor.g_array\[0\].u_array.u_macro fakeram_256x64 + FIXED ( 108082 49530 ) FN + HALO 5000 5000 5000 5000 ;
    - u_bank\[6\].u_tile.u_predictor.g_array\[1\].u_array.u_macro fakeram_256x64 + FIXED ( 108082 7050 ) FN + HALO 5000 5000 5000 5000 ;
    - u_bank\[7\].u_tile.u_buffer.u_array.u_macro fakeram7_64x256 + FIXED ( 187056 44730 ) FN + HALO 5000 5000 5000 5000 ;
    - u_bank\[7\].u_tile.u_filter.u_array.u_macro fakeram7_256x32 + FIXED ( 187056 2250 ) FN + HALO 5000 5000 5000 5000 ;
    - u_bank\[7\].u_tile.u_waiter.u_array.u_macro fakeregfile_128x64 + FIXED ( 211946 10650 ) FN + HALO 5000 5000 5000 5000 ;
    - u_bank\[7\].u_tile.u_predictor.g_array\[0\].u_array.u_macro fakeram_256x64 + FIXED ( 249310 49530 ) N + HALO 5000 5000 5000 5000 ;
    - u_bank\[7\].u_tile.u_predictor.g_array\[1\].u_array.u_macro fakeram_256x64 + FIXED ( 249310 7050 ) N + HALO 5000 5000 5000 5000 ;
    - u_bank\[8\].u_tile.u_buffer.u_array.u_macro fakeram7_64x256 + FIXED ( 17118 105840 ) FN + HALO 5000 5000 5000 5000 ;
    - u_bank\[8\].u_tile.u_filter.u_array.u_macro fakeram7_256x32 + FIXED ( 17118 153120 ) FN + HALO 5000 5000 5000 5000 ;
    - u_bank\[8\].u_tile.u_waiter.u_array.u_macro fakeregfile_128x64 + FIXED ( 42008 153120 ) FN + HALO 5000 5000 5000 5000 ;
    - u_bank\[8\].u_tile.u_predictor.g_array\[0\].u_array.u_macro fakeram_256x64 + FIXED ( 79372 105840 ) N + HALO 5000 5000 5000 5000 ;
    - u_bank\[8\].u_tile.u_predictor.g_array\[1\].u_array.u_macro fakeram_256x64 + FIXED ( 79372 148320 ) N + HALO 5000 5000 5000 5000 ;
    - u_bank\[9\].u_tile.u_buffer.u_array.u_macro fakeram7_64x256 + FIXED ( 153806 105840 ) N + HALO 5000 5000 5000 5000 ;
    - u_bank\[9\].u_tile.u_filter.u_array.u_macro fakeram7_256x32 + FIXED ( 178696 153120 ) N + HALO 5000 5000 5000 5000 ;
    - u_bank\[9\].u_tile.u_waiter.u_array.u_macro fakeregfile_128x64 + FIXED ( 153806 153120 ) N + HALO 5000 5000 5000 5000 ;
    - u_bank\[9\].u_tile.u_predictor.g_array\[0\].u_array.u_macro fakeram_256x64 + FIXED ( 108082 105840 ) FN + HALO 5000 5000 5000 5000 ;
    - u_bank\[9\].u_tile.u_predictor.g_array\[1\].u_array.u_macro fakeram_256x64 + FIXED ( 108082 148320 ) FN + HALO 5000 5000 5000 5000 ;
END COMPONENTS
