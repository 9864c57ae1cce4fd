# expect: macro tiles
# message: cut the spine
# A hard placement blockage across the spine above bank 1
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 120000 93000 ) ( 125000 104000 ) ;
END BLOCKAGES
