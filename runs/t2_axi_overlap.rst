T2: the AXI port under back-pressure
====================================

Run T1 found that no committed run offers an AXI address or write data while
a response waits for its ready: the locked bench's master leaves a cycle
between accesses, and the locked bench's own rule fails a run in which the
slave takes an address while a response waits, which the interface allows
(*Oarlock-SWP interface*, section Registers). Since the locked bench cannot
change, this run adds a second bench top, ``axi_overlap_tb``
(``tb/axi_overlap_tb.sv``), which instantiates the block alone with the
core ports idle and drives only its AXI port. ``make axi-overlap`` builds it
in the simulator used for the bench runs and runs it; ``make bench`` and CI
run it too. The sign-off command's bench and mutants checks run the bench
named in ``design.json`` and not this one.

What it checks
--------------

The checks come from the interface's section Registers and from AXI4-Lite's
handshake rules, read at the ports:

- a B or R response keeps valid, and its response code and data, until its
  ready;
- one response for each access, in the order the accesses were taken, OKAY
  for writes to CTRL and TIMEOUT and for mapped reads, SLVERR for a write
  to a read-only, unmapped or unaligned address and for an unmapped or
  unaligned read;
- CTRL and TIMEOUT read data against a model in which a write, with its
  strobes, takes effect at the control edge that raises its axi_bvalid: a
  read must return a value that the register held between the edge that
  took its address and the edge that raised its axi_rvalid. A later write
  stored before the response ahead of it is transferred shows here as a
  value the model did not hold;
- ID reads 0x00201805 and REQUESTS reads 0, since no request is sent;
- the port checks of the main bench (``port_checks``), which include one
  write and one read at a time;
- that the case arose: the run fails unless write addresses, write data and
  read addresses were each taken at least once while a response waited with
  its ready low.

The master offers 2,000 writes and 2,000 reads, with addresses and write data
offered apart (in either order) after random gaps, random write data and
strobes, and it holds axi_bready and axi_rready low at random, for one cycle
or for 4 to 16 control cycles. Each run starts the design from random
register contents.

Results on the design
---------------------

At commit 8eb8c1b's RTL, ``make axi-overlap`` (2026-12-24)::

   PASS axi_overlap seed 1
   FIGURE axi_overlap seed 1: 2000 writes, 2000 reads, 16991 control edges; taken while a response waited: 1208 write addresses, 1198 write data, 1187 read addresses
   PASS axi_overlap seed 2
   FIGURE axi_overlap seed 2: 2000 writes, 2000 reads, 17288 control edges; taken while a response waited: 1242 write addresses, 1239 write data, 1207 read addresses
   PASS axi_overlap seed 3
   FIGURE axi_overlap seed 3: 2000 writes, 2000 reads, 16332 control edges; taken while a response waited: 1230 write addresses, 1224 write data, 1208 read addresses
   PASS axi_overlap four-state seed 1

Each seed takes about 2 seconds in Verilator; building the bench takes about
half a minute.

The bench on faulty copies
--------------------------

Each change was made to a scratch copy of ``rtl/ctrl_regs.sv`` outside the
repository, and ``make axi-overlap`` run on it with seeds 1 and 2:

====  ==========================================================  ============================================
Copy  Change                                                      Outcome
====  ==========================================================  ============================================
a     a write commits without waiting for the response before it  fails: the port checks' rule, "write
                                                                  address taken before the write before it
                                                                  raised axi_bvalid"
b     the read data register loads at every control edge          fails: "read response changed while it
                                                                  waited: 00000000/0 to 00000020/0"
c     the write response code loads at every control edge         fails: "axi_bresp changed while the
                                                                  response waited"
d     mutant 91 of the sign-off command's draw (``read_done``     passes, as it should: the cycle at which
      stuck at 0 in axi_arready)                                  axi_arready rises again is free
e     CTRL and TIMEOUT store a write once its address and data    fails on the model: "read of 004 taken at
      are in, before its response is raised                       edge 221 and answered at edge 222 returned
                                                                  0000bd29, which the register did not hold
                                                                  then"
====  ==========================================================  ============================================

Copy a stops at the port checks' first failure (their ``$error`` ends the
Verilator run), so it does not show the model's check; copy e shows that
check alone. Mutant 91 stays a listed survivor for the reason run T1 gives.

What was not run
----------------

The bench does not send core traffic beside the AXI accesses, so it does not
check when a new CTRL or TIMEOUT value reaches the banks (the axi run of the
main bench does). It does not read STATUS or the counters other than
REQUESTS.
