R3: first placement at eight banks
==================================

The first timing-driven placement, with scan flops, clock gates, 5% OCV
and 30 ps setup uncertainty at SS, ended at a WNS of -103.1 ps (TNS -447
ps, 8 endpoints). The worst paths were all inside a bank::

  u_bank[5].u_tile.u_release.pending[27] -> u_waiters.u_regfile.u_macro/raddr_in[6]   -103.1
  u_bank[5].u_tile.u_release.pending[27] -> u_waiters.done_row[6]                     -88.7
  u_bank[0].u_tile.u_release.busy[22]    -> u_release.cp_valid                        -2.8

The release engine picked the next of 32 slots round-robin and muxed that
slot's list head into the waiter queue's read address in the same cycle,
about 24 levels ahead of a macro pin with 50 ps of setup. An earlier
netlist also showed the request address fanning out to all 24 entries and
the writeback history (-90 ps) and a control register read across the die
(-73 ps).

The fixes went into the RTL (commit 5492f87). The release engine now picks
a cycle ahead and registers the slot and its head pointer, the request
address has three copies of eight entries each, the line compare runs
ahead of the bank's line register, and each bank registers its own copy of
the control fields. The bank's unit bench gave identical port traces
before and after over four seeds. The five-bank placements that followed
(R4 onward) have no negative slack.
