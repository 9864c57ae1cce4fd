# expect: halo cells
# A buffer inside the pin-edge halo of bank 5's waiter queue
COMPONENTS 1 ;
    - u_stray_buffer BUFx2_ASAP7_75t_R + PLACED ( 118000 180090 ) N ;
END COMPONENTS
