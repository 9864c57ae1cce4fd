# expect: macro tiles
# message: line channel 9.79 um between banks 0 and 1 is narrower
# Bank 1's west column 1.2 um west, which narrows the line channel to 9.79 um
# written by tests/cases/floorplan/make_good.py
COMPONENTS 3 ;
    - u_bank\[1\].u_tile.u_buffer.u_array.u_macro fakeram7_64x256 + FIXED ( 105882 44730 ) FN + HALO 5000 5000 5000 5000 ;
    - u_bank\[1\].u_tile.u_filter.u_array.u_macro fakeram7_256x32 + FIXED ( 105882 2250 ) FN + HALO 5000 5000 5000 5000 ;
    - u_bank\[1\].u_tile.u_waiter.u_array.u_macro fakeregfile_128x64 + FIXED ( 130772 10650 ) FN + HALO 5000 5000 5000 5000 ;
END COMPONENTS
