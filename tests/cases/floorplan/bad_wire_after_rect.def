# expect: wire layers
# Chain 6's link continues on M8 after a patch, so the reader must resume after the patch's one pair of brackets
NETS 1 ;
    - chain_6_link ( u_chain_6_0 QN ) ( u_chain_6_1 SI ) + USE SIGNAL + ROUTED M3 ( 10644 5535 ) RECT ( -9 -9 9 9 ) NEW M8 ( 10644 5535 ) ( * 9000 ) ;
END NETS
