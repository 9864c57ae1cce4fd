# expect: input
# A fragment cut off inside its section
COMPONENTS 1 ;
    - u_stray_buffer BUFx2_ASAP7_75t_R + PLACED ( 3000 3000 ) N ;
