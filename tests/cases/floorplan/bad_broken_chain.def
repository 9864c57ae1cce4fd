# expect: scan chains
# Chain 9 loses the link from its first flop to its second
NETS 1 ;
    - chain_9_link ( u_chain_9_0 QN ) + USE SIGNAL ;
END NETS
