# expect: utilization
# Another channel's worth of logic in the free north-east slot, about three points of the core more than the die was sized for
COMPONENTS 1 ;
    - u_area_extra AREA_FILL_17766_87750 + PLACED ( 190000 106650 ) N ;
END COMPONENTS
