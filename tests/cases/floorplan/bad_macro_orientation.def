# expect: macro orientation
# A predictor of bank 3 mirrored like the west column, so its pins face the east edge of the tile
COMPONENTS 1 ;
    - u_bank\[3\].u_tile.u_pred0.u_macro fakeram_256x64 + FIXED ( 273672 49776 ) FN ;
END COMPONENTS
