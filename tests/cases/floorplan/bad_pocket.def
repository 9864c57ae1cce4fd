# expect: macro columns
# message: filter pocket 7.00 um is narrower
# Bank 1's waiter queue 9.53 um east, which narrows the mirrored tile's filter pocket to 7.00 um
# written by tests/cases/floorplan/make_good.py
COMPONENTS 1 ;
    - u_bank\[1\].u_tile.u_waiter.u_array.u_macro fakeregfile_128x64 + FIXED ( 163336 10650 ) N + HALO 5000 5000 5000 5000 ;
END COMPONENTS
