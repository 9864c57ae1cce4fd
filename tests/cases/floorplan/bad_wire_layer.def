# expect: wire layers
# Chain 4's link climbs to M8, above the signal layers
NETS 1 ;
    - chain_4_link ( u_chain_4_0 QN ) ( u_chain_4_1 SI ) + USE SIGNAL + ROUTED M7 ( 3624 5535 ) VIA78 NEW M8 ( 3624 5535 ) ( * 9000 ) ;
END NETS
