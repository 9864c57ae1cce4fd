# expect: utilization
# A second strip of logic, about three points of the core more than the die was sized for
COMPONENTS 1 ;
    - u_area_extra AREA_FILL_STRIP + PLACED ( 280000 130000 ) N ;
END COMPONENTS
