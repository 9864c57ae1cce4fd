# expect: macro columns
# message: bank 0: line buffer is not at the spine end
# Bank 0's west column upside down, with the line buffer at the south edge
# written by tests/cases/floorplan/make_good.py
COMPONENTS 3 ;
    - u_bank\[0\].u_tile.u_buffer.u_array.u_macro fakeram7_64x256 + FIXED ( 17118 2160 ) FN + HALO 5000 5000 5000 5000 ;
    - u_bank\[0\].u_tile.u_filter.u_array.u_macro fakeram7_256x32 + FIXED ( 17118 49530 ) FN + HALO 5000 5000 5000 5000 ;
    - u_bank\[0\].u_tile.u_waiter.u_array.u_macro fakeregfile_128x64 + FIXED ( 42008 57930 ) FN + HALO 5000 5000 5000 5000 ;
END COMPONENTS
