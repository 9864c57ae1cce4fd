# expect: macro columns
# message: bank 3: line buffer is not at the spine end
# Bank 3's west column upside down, with the line buffer at the north edge
# written by tests/cases/floorplan/make_good.py
COMPONENTS 3 ;
    - u_bank\[3\].u_tile.u_buffer.u_array.u_macro fakeram7_64x256 + FIXED ( 17118 148410 ) FN + HALO 5000 5000 5000 5000 ;
    - u_bank\[3\].u_tile.u_filter.u_array.u_macro fakeram7_256x32 + FIXED ( 17118 105840 ) FN + HALO 5000 5000 5000 5000 ;
    - u_bank\[3\].u_tile.u_waiter.u_array.u_macro fakeregfile_128x64 + FIXED ( 42008 105840 ) FN + HALO 5000 5000 5000 5000 ;
END COMPONENTS
