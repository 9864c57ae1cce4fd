# expect: macro columns
# message: filter pocket 7.00 um is narrower
# Bank 2's waiter queue 9.53 um west, which narrows the filter pocket to 7.00 um
# written by tests/cases/floorplan/make_good.py
COMPONENTS 1 ;
    - u_bank\[2\].u_tile.u_waiter.u_array.u_macro fakeregfile_128x64 + FIXED ( 202416 10650 ) FN + HALO 5000 5000 5000 5000 ;
END COMPONENTS
