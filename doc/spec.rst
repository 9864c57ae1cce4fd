=========================
Oarlock-SWP specification
=========================

Oarlock-SWP is the spin-wait coherence predictor of one home slice of the
mesh. The home agent sends it every read miss to a line that another core
holds exclusive. Within 7 cycles the block tells the home either to snoop the
owner as usual (FORWARD) or to leave the request with us (PARK). Parked misses
to one line wait in arrival order until the line comes back, by the owner's
writeback or by the one snoop that the home sends for the whole group. We then
send each waiter a shared copy of two beats, round-robin across the lines that
are ready. A programmed timeout hands waiters back to the home.

The block is one flat level (top module ``oarlock``) in ASAP7 at 1.05 GHz. It
is built from ``BANKS`` identical banks, each with five SRAM macros, so the
planned block has 40 macros and about 85,000 placed cells. The ports, words
and registers are specified in *Oarlock-SWP interface*, and this document
covers what lies behind them.

.. table:: Parameters

   ============  =====  =======================================================
   Name          Value  Meaning
   ============  =====  =======================================================
   BANKS         8      banks, legal 5 to 9
   ENTRIES       24     match table entries per bank
   WAITERS       128    waiter queue rows per bank
   SLOTS         32     line buffer slots per bank (two beats each)
   LINE_CREDITS  4      line credits we grant at start-up
   RSP_CREDITS   8      response credits the mesh grants us (our counter holds
                        up to 15)
   VFIFO         8      verdict FIFO entries
   ============  =====  =======================================================

Clocks, resets and modes
========================

========  =================  =======================================
Clock     Period             Serves
========  =================  =======================================
core_clk  952 ps (1.05 GHz)  everything except the control registers
ctrl_clk  1904 ps (525 MHz)  AXI4-Lite slave and control registers
========  =================  =======================================

The mesh stop divides ctrl_clk from core_clk outside the block, so the two
clocks are synchronous and rise together on every other core edge. Both enter
on the west edge at the southwest corner. Paths between the domains are timed
as ordinary synchronous paths, so a crossing has one core period in the worst
case. There is no asynchronous crossing inside the block.

Each domain has its own active-low reset pin (core_rst_n, ctrl_rst_n). Each
pin goes through a ``reset_sync`` wrapper of two plain flops on its own clock
with no asynchronous clear, so both assertion and release are synchronous and
the reset net is timed like any other data. In test mode the synchronizer is
bypassed and the reset follows the pin. The core reset is then pipelined by
one register stage per bank tile, so a bank enters and leaves reset one cycle
after the front end. Every other flop resets synchronously, because ASAP7's
scan flops have no asynchronous reset.

The minimum reset length is 32 core cycles (16 control cycles) for either
reset. Inside the block a core reset needs 3 cycles to reach the last bank
and one edge to clear it, and a control reset needs 2 control cycles. The
links take longer. While our up level is low, a partner must see it and clear
its credits, and the beats already on their way (at most 4 line beats and 8
response beats) must arrive and be dropped. With a few cycles of wire and
partner registers in each direction that stays well under 32 cycles, and the
same figure then serves both resets.

What each reset does:

* A core reset alone discards every parked waiter, every line in release, the
  verdict FIFO and the counters. It is allowed only while the home agent is
  reset with it, because the home would otherwise wait for verdicts and copies
  that never come. The credit partners need not be reset with it.
* A control reset alone returns CTRL and TIMEOUT to their defaults, so parking
  is off while the core domain goes on. Parked lines still release or time out
  (with the default timeout). An AXI access in progress is abandoned without a
  response.
* Both together return the whole block to its reset state.

While a domain is in reset its ports accept nothing. In the core domain
req_ready, vrd_valid, rsp_valid, lin_credit, lin_rx_up and rsp_tx_up are low
and lin_valid is ignored. In the control domain every AXI ready and valid
output is low. Data outputs are not reset and carry no meaning while their
valid is low.

After core_rst_n rises, req_ready rises within 8 core cycles, and a
request presented in the first cycle with req_ready high is taken. An AXI
access presented in the first control cycle after ctrl_rst_n rises and held
is taken when its ready first rises, within 8 control cycles.

The credit links start from zero on both sides after any reset. When our core
domain leaves reset, lin_rx_up and rsp_tx_up rise. Each time both up levels of
a link are high after either was low, the receiving side grants its initial
credits (LINE_CREDITS from us, RSP_CREDITS from the mesh), as set out in
*Oarlock-SWP interface*, section Credits.

The control fields reach the core domain through a short pipeline that
reloads every cycle, so the core follows CTRL and TIMEOUT within 4 core
cycles whichever reset was applied.

There are two modes. ``func`` runs both clocks at speed with scan_en and
test_mode at 0. ``shift`` runs both clock pins at 10 ns (100 MHz) with scan_en
and test_mode at 1. Full scan uses 32 chains (scan_in[31:0], scan_out[31:0])
stitched after placement, one clock domain per chain segment, with a lockup
latch where a chain changes domain. In the RTL scan_out is driven 0 and
scan_in is unread. Clock gates are ASAP7 ICG cells behind a ``clock_gate``
wrapper, with their test enable on scan_en.

Units
=====

One module per file. ``oarlock`` instantiates the units below and the
``bank`` instances.

==============  ===============================================================
Unit            Job
==============  ===============================================================
req_front       pin registers, bank hash, dispatch to banks, req_ready from the
                verdict reservation
bank            one bank with miss_filter, predictor, match_table,
                waiter_queue, line_buffer and release_engine
match_table     24 entries, request port and line port comparing all entries
                every cycle, writeback history
waiter_queue    one linked list per parked line in the two-port RAM, free list
                in flops
release_engine  one release context per buffer slot, round-robin over the slots
                with waiters
verdict_merge   collects bank verdicts and RETURN verdicts into the verdict
                FIFO
line_in         lin pin registers, credit return, header decode, distribution
                to banks
rsp_collect     bank arbitration, pipelined AND-OR of the banks' 320-bit beats,
                response credits, rsp pin registers
ctrl_regs       AXI4-Lite slave, control and status registers, counters read
                from the core domain
==============  ===============================================================

A request goes to bank ``line_address[7:0] mod BANKS`` (address bits 2:0 for
8 banks), and a line goes to its bank by the same hash. Inside the bank the
filter and predictor index is ``line_address[15:8] XOR line_address[7:0]``.

Request pipeline
================

A bank takes a request every cycle and the pipeline never stalls. It counts
from the edge k at which req_valid and req_ready are both high.

====  =====  ==================================================================
Edge  Stage  Work
====  =====  ==================================================================
k     IN     pin register
k+1   DSP    bank hash, dispatch register in the front end
k+2   RD     SRAM read started and bank input register, after the wire to the
             bank
k+3   CMP    way and filter compare registered, array update issued
k+4   DEC    match and allocate in the match table, waiter written
k+5   VRD    bank verdict registered at the verdict merge
k+6   OUT    vrd pin register
====  =====  ==================================================================

Every request takes 6 cycles, one under the limit. DEC compares the request
with all 24 entries and allocates in the same cycle, so a same-line request
one cycle later already sees the new entry.

Each filter and predictor array has a one-entry write buffer. The update is
written in the next cycle in which that array is not read, and reads of the
same index are bypassed from the buffer meanwhile. An update still waiting
when a newer one arrives is merged (same index) or dropped. The arrays are
only hints, so a dropped update costs accuracy and never correctness, which
rests on the full-address compare in the match table.

Entry states
============

Each match table entry holds a 46-bit address, a state, a generation bit, a
waiter list (head, tail, count) and an 8-bit age.

==========  ===================================================================
State       Meaning
==========  ===================================================================
FREE        unused
PARKED      waiters wait for the line
RETURNING   waiters are being sent back as RETURN verdicts, then FREE
(no entry)  a line in release keeps no entry, its list lives in the buffer
            slot's release context
==========  ===================================================================

An entry goes from FREE to PARKED at DEC. It leaves PARKED either to FREE at
LM, when its line starts release, or to RETURNING on a timeout, a CANCEL, a
SNOOP_NODATA or a line that finds no free buffer slot. So all 24 entries can
serve parked lines while up to 32 lines drain.

Verdict rules
=============

At DEC a MISS to line A is decided by the first rule that applies.

1. The bank took a WRITEBACK of A at an edge j with k-4 <= j <= k+2. The
   answer is FORWARD, because the line has already gone home. A writeback at
   j >= k+3 sees the new entry at its own compare and releases it instead.
2. A matches an entry that is RETURNING, or PARKED and leaving PARKED at this
   same edge. The answer is FORWARD and no waiter is appended.
3. A matches a PARKED entry. The waiter is appended and the answer is PARK,
   if the waiter queue has a free row. Otherwise it is FORWARD.
4. No entry matches. If park_enable is set, park_all is set or the predictor
   predicts A, a FREE entry exists and the waiter queue has two free rows,
   the lowest-numbered FREE entry is allocated with its generation toggled
   and age 0, the waiter is appended and the answer is PARK_SNOOP. Otherwise
   it is FORWARD.

Note that park_enable gates only rule 4. A miss to a line that is already
parked joins its list even with parking off.

A CANCEL of A that matches a PARKED entry not leaving at this edge moves the
entry to RETURNING, and its waiters get RETURN verdicts. The CANCEL itself
gets CANCEL_DONE with the normal latency in every case. Waiters of a line
already in release are not affected. A reserved opcode gets FORWARD and
changes nothing.

The home counts PARK and PARK_SNOOP as a pending shared grant. An
invalidation that overtakes a copy is handled by the requester like any fill
that races an invalidation.

Line pipeline
=============

Every line message is two beats in consecutive cycles. The pipeline counts
from the edge j at which beat 0 is taken.

====  ==========  =============================================================
Edge  Stage       Work
====  ==========  =============================================================
j     LI          pin register, header decode
j+1   LX          bank-side register after the wire, header compared with all
                  entries, waiter read started
j+2   LM          beat 0 written to the buffer slot, match registered, entry
                  freed
j+3   first copy  bank first-copy register takes the first waiter's header and
                  beat 0 from the line path
j+4   collector   bank selected at the collector
j+5   rsp pin     rsp pin register drives beat 0 of the first copy
====  ==========  =============================================================

Line rules
==========

* A WRITEBACK of A matches a PARKED entry with address A.
* A SNOOP_DATA matches only the entry named by its tag, in the tag's bank, if
  it is PARKED with the same generation and address. A late answer therefore
  cannot release a newer parking of the same line.
* A SNOOP_NODATA is matched like a SNOOP_DATA, and the entry goes RETURNING.
  Its data beats are ignored.
* A line that matches nothing is dropped and still credited.
* A match with a free buffer slot writes both beats to the slot, frees the
  entry at LM and moves its list to the slot's release context. A match with
  no free slot drops the line and moves the entry to RETURNING.
* A line write wins the bank's single buffer port, and release reads wait.

The compare at LX uses the entry state as of edge j+1. If the same entry would
also leave PARKED at edge j+2 through a timeout, a CANCEL or a SNOOP_NODATA,
the line wins and the waiters get data.

The generation is one bit, so it separates a late answer from the next
parking of the same entry but not from the one after. We rely on the home to
keep at most one snoop outstanding for a line and to see its answer before a
third parking of that line can reach the same entry.

Release
=======

The first copy of a returned line has its own register in the bank and goes
ahead of buffer-fed copies at the collector. The register is claimed only if
it is free or frees at that edge. When it is still held (response credits at
zero), the new line's first waiter stays on its list and is served from the
buffer like the others.

The release engine goes round-robin over the slots that have waiters, one copy
(two buffer reads) per turn, with the copies of one line in arrival order. A
buffered copy bids at the collector only once both of its beats are held in
the bank, so a line write never splits a copy. After the last waiter the slot
is free. The collector picks first copies first, then round-robin among banks,
and always takes beat 1 right after beat 0. A bank that drains alone sends
one beat per cycle, so N waiters take 2N response cycles when no line writes
that bank's buffer.

Release latency is 5 cycles normally and 6 when the first copy waits for the
second beat of a copy already under way. Two first copies of one bank cannot
collide, because each line holds the line port for two cycles. The limit
holds while response credits are available.

Timeout
=======

A shared tick pulses every 256 core cycles. Each PARKED entry counts ticks in
its age, which saturates at 255. At a tick at which age + 1 >= TIMEOUT[15:8]
the entry goes RETURNING. TIMEOUT[15:8] = 0 disables the timeout, and
TIMEOUT[7:0] is stored but not used. With T = TIMEOUT[15:8], an entry returns
between (T-1)*256 and T*256 cycles after it parked, plus the time to send its
RETURN verdicts. The default (T = 16) gives 3,840 to 4,096 cycles.

Predictor
=========

The predictor is a hint. With park_all set, no verdict depends on the arrays.

The miss filter row holds a valid bit (31), a repeat count (30:29, saturating
at 3) and a tag (28:0, line address bits 36:16 and 7:0). A MISS that finds a
valid row with its tag increments the count, and any other MISS rewrites the
row with count 0. A MISS that finds its tag with a count above 0, so that the
filter has seen the line at least twice before, trains the predictor.

The two predictor arrays hold two ways each, four ways in all, with ways 0 and
1 in the first array. A way is 32 bits: valid (31), confidence (30:29), owner
(28:22) and tag (21:0, line address bits 29:16 and 7:0). If a way holds the
tag, its confidence rises by one (saturating at 3) when the owner is
unchanged, or else falls by one (not below 0), and the way takes the
request's owner. If no way holds the tag, an invalid way or else the way with
the lowest confidence is taken, the lowest-numbered on a tie, and it starts
with the request's owner and confidence 0. A line is predicted when a valid
way holding its tag has confidence at or above CTRL.threshold, as read at RD
(with the write buffer's bypass) before the request's own update.

A line that draws a miss every 8 cycles or slower from one owner therefore
trains from its third miss and is predicted from miss number 4 plus the
threshold (its sixth at the default threshold of 2). Neither reset clears the
arrays, because a stale way can only turn a FORWARD into a correct parking.
The behavioural models start unknown in simulation, so a test that enables
parking without park_all first loads the arrays with zeros.

Memories
========

============  =========================  ============  ========  ==============================
Use           Macro                      Size (um)     Per bank  Organisation
============  =========================  ============  ========  ==============================
Miss filter   fakeram7_256x32            8.36 x 42.0   1         valid, repeat count, partial
                                                                 tag
Predictor     fakeram_256x64             16.72 x 42.0  2         two 32-bit ways per row
Waiter queue  fakeregfile_128x64 (1R1W)  8.36 x 33.6   1         waiter records with a next
                                                                 pointer
Line buffer   fakeram7_64x256            33.25 x 46.8  1         32 lines of two beats
============  =========================  ============  ========  ==============================

Every macro has all its pins on the left edge on M4 and power on M4 straps.
The views give 218 ps clock-to-output and 50 ps setup. Each macro sits behind
an ``sram_*`` wrapper with our own behavioural model, because the kit ships
stubs or models with other ports.

The fakeram views are typical-only. Sign-off derates them by 10%, and every
power and IR figure that rests on them is an estimate. For IR analysis each
macro is taken at 1.2 mW, which is 48 mW for the 40 macros.

Floorplan
=========

The die is a rectangle 1.4 times as wide as tall, sized so that cells and
macros fill 62% of the core at the first placement. The sizes below are
derived in section Derived sizes and margins, and the synthesis script
recomputes them from the netlist.

============  ==================  =============================================
Region        Size (um)           Contents
============  ==================  =============================================
West strip    15 x 222            req_front, verdict_merge, ctrl_regs, reset
                                  synchronizers, request, verdict, control,
                                  clock and reset pins
Bank tiles    about 70 x 96 each  4 by 2 array, banks 0 to 3 in the south row
                                  and 4 to 7 in the north row
Spine         about 30 tall       request and verdict buses, line distribution,
                                  response collector
Line channel  10 wide             between tiles 1 and 2 of each row, from the
                                  south line pins to the spine
============  ==================  =============================================

The spine runs between the two rows. Its buses may also cross macros on M5 to
M7, which the fakerams leave free. The collector runs west to east along the
spine, and the rsp pin registers sit at its east end.

Inside a tile the macros stand upright, because their M4 pins cannot be
turned, in two columns whose pin edges face a central logic channel of 20 um.
The west column is mirrored (MY) and is 88.8 um tall. It has the line buffer
at the spine end, and below it the waiter queue beside the channel and the
filter at the tile's west side, with a 16.5 um logic pocket between them that
the filter's pins face. The east column (R0) holds the two predictor arrays
and is 84 um tall. Every macro keeps a 5 um halo on its pin edge, counted
inside the channel and the pocket, for input buffers.

================  =============================================================
Edge              Pins
================  =============================================================
West, south end   core_clk, ctrl_clk, core_rst_n, ctrl_rst_n, scan_en,
                  test_mode, scan_in, scan_out
West              req, vrd and axi ports
South, middle     lin ports, centred on the line channel
North, east part  rsp ports (base revision)
East              rsp ports (ECO revision)
================  =============================================================

Signals are routed on M2 to M7, and M7 is the top routing layer in the
block's limits. M8 and M9 carry only the power mesh.

Clock tree
==========

Both clocks enter at the southwest corner, and the farthest bank is about
500 um away by Manhattan distance. The core clock runs on a buffered trunk on
M7 and M6 with double width and spacing to the die centre, then an H-tree to
the eight tile centres and the west strip. The tree builder finishes below
those taps, and the macro clock pins hang on the register tree.

With RVT clock cells the path to bank 7 comes to about 490 ps at SS. So the
trunk, the H-tree, the tile trees and the clock gates use SLVT cells.

.. table:: Core clock budget at SS

   ===========================  =============  ======================
   Section                      Length         Budget
   ===========================  =============  ======================
   Trunk, corner to die centre  about 270 um   90 ps
   H-tree to tile centre        about 170 um   100 ps
   Tile tree and clock gates    within a tile  150 ps
   Total                                       340 ps, against 380 ps
   ===========================  =============  ======================

The targets are 380 ps of insertion for core_clk and 450 ps for ctrl_clk,
with 60 ps of skew, at SS. The control tree is short because ctrl_clk reaches
only the west strip, and it is delayed to match the core tree there. The
SLVT clock cells number under 2,000, about 2% of the cells, against a limit of
28% SLVT for the whole block. A trial tree at the floorplan checks this budget
before placement work goes on.

Power grid
==========

Cell rails are on M1 and M2. Straps run on M5 and M6 over logic and over the
macros, where they join the macros' M4 straps, with sparse M7 straps and an M8
and M9 mesh on top. For IR analysis the grid is fed from an assumed bump array
on M9, 50 um apart for each rail.

The limit is a static drop of 3% per rail at SS, which is 18.9 mV at 0.63 V.
In a hierarchy the limit is shared between the levels, because their drops
add. We take this block as one flat level that owns the whole 3%, unless chip
integration assigns part of it to the levels above.

Derived sizes and margins
=========================

These figures follow the netlist, and the synthesis script recomputes them.

**Die.** With about 14,000 um2 of cells and 28,700 um2 of macros at 62%
utilization, the core is 42,700 / 0.62 = 68,900 um2. At 1.4:1 the width is
sqrt(68,900 x 1.4) = 310 um and the height 222 um.

**Macros.** One bank has 351 + 2 x 702 + 281 + 1,556 = 3,592 um2 of macros,
so eight banks give 28,740 um2.

**Tiles.** Across the die the strip (15), four tiles (4 x 70) and the line
channel (10) take 305 of the 310 um. Down the die two tiles of 96 um and the
30 um spine take 222 um. A tile is 33.25 + 20 + 16.72 = 70 um wide, and its
columns of 46.8 + 42 = 88.8 um and 2 x 42 = 84 um fit in 96 um.

**West strip.** The strip is 15 x 222 = 3,330 um2. About 2,000 scan flops at
0.36 um2 take 730 um2, under a quarter of it, which leaves room for their
logic and the pin buffers.

**Verdict latency.** A request takes the 6 edges of the request pipeline, one
under the limit of 7, while vrd_ready keeps the FIFO from backing up.

**Release latency.** A line's first copy is loaded into the rsp pin register
at j+5, or j+6 when it waits for the second beat of a copy under way, against
a limit of 6.

**Verdict FIFO.** At most 6 requests are in flight between IN and VRD. The
8-entry FIFO leaves room for those and one more, which is the reservation
that drives req_ready.

**Line credits.** A beat taken at j returns its credit from the pin register
at j+1. A sender that registers the pulse and launches the next beat on the
following edge has it taken at j+4, so 4 credits sustain one beat per cycle.

**Port budgets.** A budget counts from the mean clock arrival at the port
registers. We subtract it and the 30 ps setup uncertainty from the period. For
inputs we also subtract 40 ps, which covers a scan flop's setup at SS. What is
left is for the wire and buffers between pin and flop, or between flop and pin
with the flop's clock-to-output.

=======================================  ===  ===========  ==========================
Ports                                    Dir  Budget (ps)  Left inside (ps)
=======================================  ===  ===========  ==========================
req_valid, req_data                      in   333          952 - 333 - 30 - 40 = 549
req_ready                                out  333          952 - 333 - 30 = 589
vrd_valid, vrd_data                      out  381          952 - 381 - 30 = 541
vrd_ready                                in   381          952 - 381 - 30 - 40 = 501
lin_valid, lin_hdr, lin_data, lin_tx_up  in   381          952 - 381 - 30 - 40 = 501
lin_credit, lin_rx_up                    out  381          952 - 381 - 30 = 541
rsp_valid, rsp_hdr, rsp_data, rsp_tx_up  out  400          952 - 400 - 30 = 522
rsp_credit, rsp_rx_up                    in   400          952 - 400 - 30 - 40 = 482
axi inputs                               in   860          1904 - 860 - 30 - 40 = 974
axi outputs                              out  860          1904 - 860 - 30 = 1014
=======================================  ===  ===========  ==========================

Every port except the clocks and resets is registered at the pin with no
logic between pin and flop. The exceptions are vrd_ready, axi_bready and
axi_rready, which drive the advance enable of their output stage directly,
because a registered ready would halve the verdict rate or repeat AXI
responses. The other AXI inputs may see logic before their flop, since they
have nearly 1 ns left. The vrd_ready path has 501 ps for the pin wire and the
enable logic of the verdict output stage, which sits next to the pins.

**Cells.** One bank of about 3,000 flops comes to about 9,500 cells, eight
banks to 76,000, and the front end, spine, collector and control to 9,000, so
85,000 placed cells in all. The first synthesis counts cells, and BANKS is
then set within 5 to 9 to come nearest that figure.

ECO revision
============

After netlist freeze the top level moves our mesh stop, so a second revision
is built from the routed base database by an ECO script. Both revisions are
delivered, and the ECO revision has its own sign-off configuration
(``oarlock_eco``) with the same limits and a table of what is frozen. In the
ECO revision the rsp ports move from the east part of the north edge to the
east edge, the line input budget becomes 476 ps and the response output budget
495 ps. The clock tree, the SRAM placement, the RTL and every other pin stay
as they are, and at most 2,500 cells may be added, resized or moved.

The new budgets apply to every port of those two interfaces, so lin_credit
and the lin up levels take 476 ps and rsp_credit and the rsp up levels 495 ps.
That leaves 952 - 476 - 30 - 40 = 406 ps on the line inputs, 952 - 476 - 30 =
446 ps on lin_credit and lin_rx_up, 952 - 495 - 30 = 427 ps on the response
outputs and 952 - 495 - 30 - 40 = 387 ps on rsp_credit and rsp_rx_up. The rsp pin registers already sit at the east end of
the spine next to the east edge, so the move is a pin edit, rerouting and
buffering on the routed database. Where bank 7's predictor column reaches the
east edge, the new pins and wires use M6 over it. The ECO netlist must be
proved equivalent to the unchanged RTL, its clock cells and their placement
must match the base, and its count of touched cells is reported against the
limit.

Verification plan
=================

A Python reference model takes the request and line streams and gives the
expected verdicts, RETURNs and copies. The self-checking testbench compares
the RTL against it with a scoreboard and is written from this specification
and *Oarlock-SWP interface*.

Two Murphi models are to be checked before the bank's control RTL is written.
The message model covers the home, one owner, the block and the requesters,
and treats any message that a state does not expect as an error. The pipeline
model follows the bank cycle by cycle with all its tables and only the stalls
and bypasses stated here. Both run at the smallest size at which requests
collide, which is two lines in one bank, two entries, three waiters, two
buffer slots and one owner. They check ownership, data, order and deadlock,
and ``make model`` runs them outside CI. What they find, what they leave out
and what their writer had to decide is to be added to this section, and each
counterexample becomes a test case.

.. table:: Planned bench runs

   ==============  ============================================================
   Run             What it exercises
   ==============  ============================================================
   test=workload   sustained traffic across banks, request, line and response
                   rates, activity for power
   test=latency    same-line bursts and A A B B bank patterns, verdict latency
   test=release    release latency while other lines drain, credits withheld,
                   line writes during copies
   test=writeback  writebacks from k-5 to k+4 around a same-line miss
   test=tables     full match tables and waiter queues, lines draining while
                   new lines park
   test=resets     each reset alone and both, mid-traffic, at minimum length,
                   first access after reset
   test=credits    credit start-up with partners reset apart, credits at zero
   test=vready     vrd_ready low and random with RETURNs pending, FIFO overflow
                   assertion
   test=axi        register map, back-to-back accesses, SLVERR, one response
                   per access
   test=timeout    timeouts, tick alignment, disabled timeout, timeout against
                   a returning line
   test=cancel     CANCEL against parked and releasing lines
   test=race       requests and lines meeting at one entry in the same cycle,
                   late snoop answers
   ==============  ============================================================

The workload and latency runs give the figures held to the limits (request,
line and response rates of at least 0.99, verdict latency at most 7, release
latency at most 6). Short scripts of our own add a scan shift simulation
through every chain, a four-state simulation in which no control output is
unknown after reset, a clock measurement of insertion, skew and SLVT share,
and a floorplan check of the placed design.
