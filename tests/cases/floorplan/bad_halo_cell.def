# expect: halo cells
# message: in the halo of
# A buffer inside the pin-edge halo of bank 4's waiter queue
# written by tests/cases/floorplan/make_good.py
COMPONENTS 1 ;
    - u_stray_buffer BUFx2_ASAP7_75t_R + PLACED ( 151806 155820 ) N ;
END COMPONENTS
