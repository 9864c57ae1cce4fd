# expect: pin sides
# The response valid moved from the north edge to the south edge
PINS 1 ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 227043 42 ) N ;
END PINS
