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
is built from ``BANKS`` identical banks, each with five SRAM macros. BANKS is
5, so the block has 25 macros (section Derived sizes and margins gives the
reason). The ports, words and registers are specified in *Oarlock-SWP
interface*, and this document covers what lies behind them.

.. table:: Parameters

   ============  =====  =======================================================
   Name          Value  Meaning
   ============  =====  =======================================================
   BANKS         5      banks, legal 5 to 9 (RTL default)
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

The control fields reach the core domain through registers that reload
every cycle, and each bank keeps its own registered copy a cycle later. A
CTRL or TIMEOUT write stored at control edge W decides park_enable and
park_all for requests whose DEC edge is W+3 or later, and the timeout at
ticks from edge W+3 on. CTRL.threshold is applied when the predictor's read is
registered at CMP, so it reaches requests whose DEC edge is W+4 or later. The
defaults after a control reset reach the banks in the same way.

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

A request goes to bank ``line_address[7:0] mod BANKS``, and a line goes to
its bank by the same hash. With 5 banks the 256 values of line_address[7:0]
give 52 to bank 0 and 51 to each of the others, so the spread is close to
even. Inside the bank the filter and predictor index is ``line_address[15:8]
XOR line_address[7:0]``.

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
SNOOP_NODATA, a cut line or a line that finds no free buffer slot. So all 24
entries can serve parked lines while up to 32 lines drain.

A RETURNING entry becomes FREE at the edge that loads the RETURN of its last
waiter into the bank's RETURN register, and DEC can allocate it from the next
edge on. That RETURN may still wait at the verdict merge, so a new parking of
the same line can get its verdict ahead of the old waiters' last RETURN. A
waiter row is freed at the edge that hands its record on, to a copy or to the
RETURN register, and a list's empty tail row with its last record. DEC can
use a freed row from the second edge after that, once the row queue has
taken it.

Verdict rules
=============

At DEC a MISS to line A is decided by the first rule that applies. DEC
matches against the table as it stood before the edge, so an entry or a
waiter row freed at an edge is not used again at that edge.

1. The bank took a complete WRITEBACK of A (section Line rules) at an edge
   j with k-4 <= j <= k+2. The
   answer is FORWARD, because the line has already gone home. A writeback at
   j >= k+3 sees the new entry at its own compare and releases it instead.
2. A matches an entry that is RETURNING, or PARKED and leaving PARKED at this
   same edge. The answer is FORWARD and no waiter is appended.
3. A matches a PARKED entry. The waiter is appended and the answer is PARK,
   if the waiter queue has a free row. Otherwise it is FORWARD. A parked list
   holds one row per waiter and one empty row at its tail, so a bank holds
   128 - L waiters on L parked lines.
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

The home counts a miss as a pending shared grant from the moment it sends
the miss, not from its PARK or PARK_SNOOP verdict. An invalidation that
overtakes a copy is handled by the requester like any fill that races an
invalidation. This and the home's ordering rule for line messages are set out
in section Protocol models.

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
j+4   collector   bank selected at the collector, first-copy register takes
                  beat 1 from the line path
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
* line_in drops a SNOOP_DATA or SNOOP_NODATA whose tag bank is not the bank
  of its address, and any line of the reserved kind, before a bank sees it.
  These are credited and counted in DROPPED like the others.
* A match with a free buffer slot writes both beats to the slot, frees the
  entry at LM and moves its list to the slot's release context. A slot freed
  at that same edge does not count as free. A match with no free slot drops
  the line and moves the entry to RETURNING.
* A line write wins the bank's single buffer port, and release reads wait.
* A line acts only if its beat 1 is taken at the edge after its beat 0, which
  the bank sees in the LX cycle of beat 0. A line whose beat 1 is not taken
  (lin_tx_up low, or no beat) is cut. A cut line is dropped and counted in
  DROPPED. It writes no slot, sends no copy and does not enter the writeback
  window of verdict rule 1. A PARKED entry that it matches goes RETURNING at
  LM, as for a SNOOP_NODATA, so its waiters go back to the home. A cut
  SNOOP_NODATA thus does to its entry what a complete one does.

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
the bank, so a line write never splits a copy. A slot frees once its list is
empty, its beat 1 is written and no buffered copy still reads it. The
collector picks first copies first, then round-robin among banks, and always
takes beat 1 right after beat 0. A bank that drains alone sends one beat per
cycle, so N waiters take 2N response cycles when no line writes that bank's
buffer.

The collector starts no buffered copy at an edge where two releasing lines
have reached the line pin register two edges apart. A copy started there
would hold the collector when the first copy of the older line arrives, and
the delay could pass from line to line until one of them finds its bank's
first-copy register still busy. The skipped start can leave one response
cycle idle.

Release latency is 5 cycles normally and 6 when the first copy waits for the
second beat of a copy already under way. Two first copies of one bank cannot
collide, because each line holds the line port for two cycles. The limit
holds while response credits are available.

Verdict port
============

The verdict merge registers the one bank verdict of a cycle at VRD (k+5). It
feeds a verdict FIFO of 8 entries, the vrd pin register included, which is
bypassed while empty, so a verdict reaches the pin at k+6. req_ready is
registered and is high only while the FIFO can hold every request in the
pipeline plus one.

A bank offers the RETURN verdicts of a returning entry one at a time, in list
order. The merge grants a RETURN one cycle ahead, round-robin over the banks,
for a cycle with no request verdict and only while the FIFO's free entries
exceed the requests in flight, and at most one RETURN enters per cycle.
Because the grant is registered, a bank granted at one edge is skipped at
the next, as its next RETURN is not offered yet. A RETURN never overtakes the PARK
or PARK_SNOOP verdict of its own waiter.

When a RETURN has waited 16 cycles, req_ready drops for one cycle and one
FIFO entry stays reserved until that RETURN is granted. This bounds the wait
of a RETURN under a steady stream of requests.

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
way holding its tag has confidence at or above CTRL.threshold, compared when the read is
registered at CMP (with the write buffer's bypass) before the request's own
update.

A line that draws a miss every 8 cycles or slower from one owner therefore
trains from its third miss and is predicted from miss number 4 plus the
threshold (its sixth at the default threshold of 2). Neither reset clears the
arrays, because a stale way can only turn a FORWARD into a correct parking.
The behavioural models start unknown in simulation, so a test that enables
parking without park_all must allow for any start content.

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
The views give 218 ps clock-to-output, 50 ps setup and 50 ps hold at every
input pin, at both corners. Each macro sits behind
an ``sram_*`` wrapper with our own behavioural model, because the kit ships
stubs or models with other ports.

The fakeram views are typical-only. Sign-off derates them by 10%, and every
power and IR figure that rests on them is an estimate. For IR analysis each
macro is taken at 1.2 mW, which is 30 mW for the 25 macros.

Floorplan
=========

The die is a rectangle 1.4 times as wide as tall, sized so that the
synthesized cells and the macros of the netlist frozen at RTL freeze fill 62%
of the core. The outline was fixed then, and the floorplan script holds it as
numbers, so the base and the ECO revision are built on the same outline
whatever a later synthesis gives. The script places the tiles and macros, and
the figures below are derived in section Derived sizes and margins.

The starting utilization counts the synthesized standard cells and the
macros of the frozen netlist over the core area, at the floorplan, before
scan flops are swapped in and before taps, port buffers and placement repair.
It is 61.92%, and the floorplan check holds it to 62% (61.5 to 63.5%) by
reading the synthesized netlist against the core of the layout. The placed
utilization, with scan flops, buffers, repair and taps, is reported as a
figure without a bound.

================  ========================  ===================================
Region            Place (um)                Contents
================  ========================  ===================================
Die               274.27 x 197.37, core     core 269.95 x 193.05
                  inset 2.16
West strip        x 2.16 to 17.16           req_front, verdict_merge,
                                            ctrl_regs, reset synchronizers
Bank tiles        79.97 x 89.37 each        banks 0, 1, 2 in the south row and
                                            3, 4 in the north row, west to east
Spine             y 91.53 to 105.84         request and verdict buses, line
                                            distribution
Line channel      x 97.09 to 107.08, south  wires from the line pins to the
                  edge to spine             spine, between banks 0 and 1
                                            (between the predictor columns
                                            of both, 12.4 um)
Collector region  x 187.06 to 267.03,       rsp_collect and the rsp pin
                  y 105.84 to 195.21        registers, above bank 2
================  ========================  ===================================

Banks fill the south row from the west and then the north row. Five banks
leave the north-east slot free, and it takes the response collector, right
under the rsp pins. The line channel sits at the tile boundary nearest the
centre of the banks, which with three banks in the south row and two in the
north is between the first and second columns. A strip 5 um wide is left free
along the east edge. The spine runs between the two rows, and its buses may
also cross macros on M5 to M7, which the fakerams leave free.

Inside a tile the macros stand upright, because their M4 pins cannot be
turned, in two columns whose pin edges face a central logic channel,
nominally 29.0 um wide and at least 24.0 um. The west column is mirrored
(MY). It has the line buffer at the spine end, and below it the filter at
the tile's west side and the waiter queue beside the channel, with a logic
pocket between them (nominally 16.53 um, at least 7.5 um) that the filter's
pins face. The east column (R0) holds the two predictor arrays. Macros of
one column stand 0.48 um apart, because abutting macros break the M4 spacing
between their supply pins. Every macro keeps a 5 um halo on its
pin edge, counted inside the channel and the pocket, for input buffers.

The two tiles of the column east of the line channel (banks 1 and 4) are
mirrored as a whole: their predictor columns (MY) stand on the line
channel's side and their line buffer, waiter queue and filter (R0) on the
tile's east side, with the same channel and pocket between. The line
channel then runs between two predictor columns, each with a 4.8 um
corridor under it at the south edge, and the logic channels of banks 1 and 4
meet across the spine, with both line buffers' pins facing them. Laid out
like the others, bank 1 put its filter pocket beside the line channel, where
the filter and the waiter queue wall it off: it drew line logic of every
bank, whose wires crossed those macros on M6, the only east-west layer over a
macro, and bank 4's line buffer faced away from the release logic that the
placer put under it in the spine (run R13).

A pocket keeps rows for the filter's logic only in a 4 um band beside the
filter's halo. The rest of it, beside the waiter queue, has no rows and a
placement blockage, because a cell there reaches everything but the filter
over macros on M6 alone (run R13). Below the waiter queue the pocket stays
open to the channel.

================  ==================  =====================================
Edge              Place (um)          Pins, south to north or west to east
================  ==================  =====================================
West, south end   y 3.18 to 36.30     core_clk, ctrl_clk, core_rst_n,
                                      ctrl_rst_n, scan_en, test_mode,
                                      scan_in, scan_out
West              y 36.78 to 87.18    axi ports
West              y 89.63 to 183.23   vrd ports, then req ports, from the
                                      spine northwards
South             x 44.89 to 141.08   lin ports, from bank 0's waiter queue
                                      east, stepping over the predictor
                                      columns of banks 0 and 1
North, east part  x 207.90 to 269.92  rsp ports (base revision), above the
                                      collector region
East                                  rsp ports (ECO revision)
================  ==================  =====================================

West pins are on M4 at a 0.48 um pitch, and north and south pins on M5 at a
0.192 um pitch. Signals are routed on M2 to M7, and M7 is the top routing
layer in the block's limits. M8 and M9 carry only the power mesh.

Clock tree
==========

Both clocks enter at the southwest corner, and the far corner of the
collector region is about 460 um away by Manhattan distance. The plan put
the farthest bank of an eight-bank die at about 490 ps at SS with RVT clock
cells, and budgeted a buffered trunk on M7 and M6, an H-tree to the tile
centres and SLVT tile trees at 90, 100 and 150 ps.

The five-bank die is smaller, and the tree builder's own tree in SLVT cells
meets the budget without a trunk. Its clock wires are estimated on M5 and
M6, its skew is bounded at 40 ps, and the clock gates are SLVT cells. Each
SRAM clock pin has its own SLVT buffer beside the macro, which the tree
builder balances with the registers, so the macros (218 ps clock-to-output)
are clocked with the logic around them. The scan chains are restitched
after the tree in leaf order, to keep scan hold buffers off the branches.
The clock report (``make check-clock``) measures the built tree on the
routed layout with the SPEF that the views extract, at SS and at FF. It takes
the late arrival of the rising edge at every register and SRAM clock pin,
with the constraints' 5% derate, so its insertion figures are on the safe
side. On the base of run S5 it gives these figures:

=======================  ==========  ==========  ==========  ==========
Figure                   core_clk    ctrl_clk    core_clk    ctrl_clk
                         SS          SS          FF          FF
=======================  ==========  ==========  ==========  ==========
insertion, maximum       324.2 ps    317.9 ps    218.5 ps    192.3 ps
insertion, mean          300.8 ps    316.9 ps    197.6 ps    191.5 ps
skew over all sinks      39.9 ps     2.3 ps      34.2 ps     2.7 ps
sinks (registers, SRAM)  23,277, 30  108, 0      23,277, 30  108, 0
=======================  ==========  ==========  ==========  ==========

The sign-off command measures the mean arrival midway between early and
late: 278.7 ps for core_clk and 294.0 ps for ctrl_clk at SS in run S5. The
ECO revision keeps the tree, and its figures differ only where its port
buffers moved (core_clk skew 39.3 ps at SS and 34.0 ps at FF). Before routing the report can only estimate the
wires (at placement, with the clock wires taken as M5), and then it says so
in its first line.

The targets are 380 ps of insertion for core_clk and 450 ps for ctrl_clk,
with 60 ps of skew, at SS. The control tree is short because ctrl_clk reaches
only the west strip, and it is delayed to match the core tree there. The
SLVT clock cells number under 2,000, about 2% of the cells, against a limit of
28% SLVT for the whole block. The clock check script measures insertion, skew
and the SLVT share on the built tree.

Power grid
==========

Cell rails are on M1 and M2. Straps run on M5 and M6 over logic and over the
macros, where they join the macros' M4 straps, with sparse M7 straps and an M8
and M9 mesh on top. M6 is the only east-west signal layer over a macro, so
its straps are 0.16 um wide, the narrowest width of the kit's M6 width grid
above the minimum (0.288 um up to run R12). That raised the worst static
drop from 1.96% (run S1) to 2.50% (runs S2, S3 and S4), on VSS at bank 2's waiter queue. For IR analysis the grid is fed from an assumed bump array
on M9, 50 um apart for each rail.

The limit is a static drop of 3% per rail at SS, which is 18.9 mV at 0.63 V.
In a hierarchy the limit is shared between the levels, because their drops
add. We take this block as one flat level that owns the whole 3%, unless chip
integration assigns part of it to the levels above.

Derived sizes and margins
=========================

The die and tile figures below come from the five-bank netlist frozen at RTL
freeze (97,718 cells and 25 macros), and the floorplan script holds the
outline as these numbers.

**Banks.** The plan put a bank at about 9,500 cells and 3,000 flops and the
rest of the block at 9,000 cells, or 85,000 placed cells for eight banks. The
first synthesis of the full RTL (SS, flat, registers kept) gave 156,235 cells
(34,455 registers) at BANKS = 8 and 100,106 cells (22,333 registers) at
BANKS = 5. The difference of three banks puts a bank at about 18,700 cells
and 4,050 flops, which leaves about 6,600 cells outside the banks. BANKS is set
within 5 to 9 to come nearest 85,000 placed cells, and sign-off on the build
machine fits about 110,000 synthesized cells. Six banks would already come to
about 6,600 + 6 x 18,700 = 118,800, so BANKS is 5, with 25 macros.

**Macros.** One bank has 351 + 2 x 702 + 281 + 1,556 = 3,593 um2 of macros,
so five banks give 17,963 um2.

**Die.** With 14,307 um2 of cells and 17,963 um2 of macros at 62%
utilization, the core is 32,270 / 0.62 = 52,049 um2. At 1.4:1 that is
sqrt(52,049 x 1.4) = 269.94 um by 192.82 um, or 269.946 x 193.05 um on the
site and row grid (4,999 sites and 715 rows, 61.92% utilization). A 2.16 um
inset on each side makes the die 274.266 x 197.37 um, or 54,132 um2.

**Tiles.** Across the core the strip (15), the line channel (10), the free
east strip (5) and three tile columns share 269.95 um, so a tile is
(269.95 - 30) / 3 = 79.98 um wide, 79.97 um on the site grid. It holds the
33.25 um line buffer, the 16.72 um predictor, 1 um to spare and the channel,
which is 79.97 - 33.25 - 16.72 - 1 = 29.0 um. The west column is
46.8 + 0.48 + 42 = 89.28 um tall and the east column 2 x 42 + 0.48 =
84.48 um, so with one M4 pitch to spare a tile is 89.37 um on the row grid.
The spine takes what the two rows leave, 193.05 - 2 x 89.37 = 14.31 um. The
filter pocket is 33.25 - 2 x 8.36 = 16.53 um.

**Channel and pocket.** The figures of 29.0 and 16.53 um are what the
macro widths leave, not what the spaces need. The mirrored west column is
moved onto the 2.16 um M5 strap grid, because the router only reaches the
macros' M4 pins cleanly where a strap runs 0.3 um inside the pin edge (run
R6). That moves each west-column macro east by up to 2.16 um, so the channel
comes out 26.85 to 28.96 um and the pocket 15.40 or 17.56 um. The floorplan
check holds each space to what it must hold instead:

- The channel carries a 5 um halo on each pin edge. The west column and the
  predictors have about 1,000 signal pins on it, and each has a register or
  gate of about 0.73 um2 (a scan flop and as much logic) next to it. At the
  placement density of 0.60 over the 89.28 um column that is
  730 / (0.60 x 89.28) = 13.8 um of rows. (The placer raises its target to
  0.64, the uniform density of the free area, which needs 12.8 um; the
  0.60 figure is the wider bound.) The vertical tracks for those
  wires on M3, M5 and M7, about 45 per um after the grid and the routing
  reserve, take 22.4 um and lie over the halos and rows. The channel must be
  at least 10 + 13.8 = 23.8 um, so 24.0 um.
- The pocket carries the filter's 5 um halo and rows for the logic at its 75
  signal pins, 55 um2 or 2.2 um over the 42 um macro. Their wires leave the
  pocket over the macros on M5, 75 tracks or 5.6 um, over the halo and rows.
  The pocket must be at least 7.2 um, so 7.5 um. The 4 um band that the
  pocket keep-out leaves beside the halo holds those 2.2 um of rows.

**West strip.** The strip is 15 x 193.05 = 2,896 um2. The block has about
22,333 - 5 x 4,050 = 2,100 flops outside the banks, and at 0.36 um2 a scan
flop they take about 760 um2, a quarter of the strip. The collector's share
of them sits in its own region.

**Verdict latency.** A request takes the 6 edges of the request pipeline, one
under the limit of 7, while vrd_ready keeps the FIFO from backing up.

**Release latency.** A line's first copy is loaded into the rsp pin register
at j+5, or j+6 when it waits for the second beat of a copy under way, against
a limit of 6.

**Verdict FIFO.** At most 6 requests are in flight between IN and VRD. The
8-entry FIFO, the vrd pin register included, leaves room for those and one
more, which is the reservation that drives req_ready.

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
outputs and 952 - 495 - 30 - 40 = 387 ps on rsp_credit and rsp_rx_up.

The rsp pin registers sit in the collector region, which ends 5 um from the
east edge, so the move is a pin edit, rerouting and buffering on the routed
database. The east pin order follows the heights of the collector's pin
registers, so the pins run from y 122.75 to 184.76 um (runs S3 and S4), beside the collector
region, and no wire has to pass below it. The ECO netlist must be proved
equivalent to the unchanged RTL, its clock cells and their placement must
match the base, and its count of touched cells is reported against the limit.

The ECO script (``make eco``) reads the base's final database, marks every
clock net, clock cell and sink as untouchable, moves the rsp pins and their
port buffers to the east edge, and repairs timing under the revision's
constraints with every other cell locked in place, so that repair can only
add buffers and swap sizes. It then reroutes the touched nets incrementally
and writes the revision's database, DEF, netlist and GDS. In run S4 it added
90 buffers and moved the 284 port buffers (one of them a repair buffer of
the base that had become rsp_credit's only load), 374 cells in all, and the
worst response output went from -84.9 ps with the pins moved (the router's
figure) to +72.4 ps at sign-off (run S3: 417 cells, -69.4 to +68.5 ps; run
S2: 435 cells, -80.9 to +60.6 ps; run S1: 476 cells, -124 to +60.0 ps).

1.2 GHz grade
=============

A faster speed grade of the base revision serves a version of the processor
whose mesh runs at 1.2 GHz. It drops into the same mesh stop, so it keeps the
base's outline, pins and pin order, modes, port plan, scan ports and the
behavior at every port cycle by cycle. The RTL is the same. Only the clocks,
the budgets that follow them and the SRAM power for IR analysis change. The
grade has its own functional constraints (``constraints/1200/func.sdc``;
shift mode uses the base's), its own synthesized netlist and layout, and its
own sign-off configuration (``oarlock_1200``).

=================================  ==================  ==================
Item                               1.05 GHz            1.2 GHz grade
=================================  ==================  ==================
core_clk                           952 ps              833 ps
ctrl_clk (divided by two)          1904 ps             1666 ps
scan shift                         10 ns               10 ns
setup and hold uncertainty         30 and 8 ps         30 and 8 ps
req, vrd, lin, rsp, axi budgets    333, 381, 381,      292, 334, 334,
                                   400, 860 ps         350, 753 ps
scan ports and resets in func      476 ps              417 ps
insertion core and control, skew   380, 450 and 60 ps  380, 450 and 60 ps
SLVT share, static drop per rail   28%, 3%             28%, 3%
SRAM power for IR analysis         1.2 mW each         1.38 mW each
verdict and release latency        7 and 6 cycles      7 and 6 cycles
=================================  ==================  ==================

The budgets keep their share of the period (0.833 / 0.952) and are rounded
up to the picosecond. In functional mode the scan ports are timed against
core_clk at half its period, and both reset pins are bounded by a
``set_max_delay`` of half a core period into the first flop of their
synchronizer, as in the base (476 ps there), so both become 417 ps. scan_en
and test_mode are held at 0 by case analysis in this mode, so they are
constants and not timed. The latencies stay in cycles, so a verdict leaves 6
cycles after its request (5.0 ns) and a line's first copy 5 or 6 cycles after
its first beat. The minimum reset length stays 32 core cycles. The clock tree
targets do not change, because the top level's tree does not.

With the same arithmetic as for the base, the grade leaves this much inside
the block:

=======================================  ===  ===========  ==========================
Ports                                    Dir  Budget (ps)  Left inside (ps)
=======================================  ===  ===========  ==========================
req_valid, req_data                      in   292          833 - 292 - 30 - 40 = 471
req_ready                                out  292          833 - 292 - 30 = 511
vrd_valid, vrd_data                      out  334          833 - 334 - 30 = 469
vrd_ready                                in   334          833 - 334 - 30 - 40 = 429
lin_valid, lin_hdr, lin_data, lin_tx_up  in   334          833 - 334 - 30 - 40 = 429
lin_credit, lin_rx_up                    out  334          833 - 334 - 30 = 469
rsp_valid, rsp_hdr, rsp_data, rsp_tx_up  out  350          833 - 350 - 30 = 453
rsp_credit, rsp_rx_up                    in   350          833 - 350 - 30 - 40 = 413
axi inputs                               in   753          1666 - 753 - 30 - 40 = 843
axi outputs                              out  753          1666 - 753 - 30 = 883
scan_in                                  in   417          833 - 417 - 30 - 40 = 346
scan_out                                 out  417          833 - 417 - 30 = 386
=======================================  ===  ===========  ==========================

rsp_credit and rsp_rx_up have the least left, and they go straight into a
flop at the pin. vrd_ready, which drives the verdict output stage's enable
logic, has 429 ps for that logic and the pin wire. The chain ends are
stitched after placement, so in functional mode a scan_out pin can be driven
by a flop anywhere on the die; the 386 ps must cover that wire.

Inside the block a register-to-register path has 833 - 30 = 803 ps at SS,
less the capturing flop's setup and the skew between the two clock pins,
with 5% derate on every cell and wire (10% on the SRAMs). A path that starts
at an SRAM has less, since the macro's clock-to-output is 218 ps, or 240 ps
with the derate. The compare stage that registers a predictor or filter read
(array read at k+2, compare registered at k+3) has 833 - 30 - 240 - 40 =
523 ps for the compare logic and its wires, against 642 ps in the base.
Paths between the two clocks are timed over one core period, as in the base.
The control tree is delayed at its root to meet the core tree at the west
strip, where the crossing registers sit (run R16: 295.1 ps for core_clk and
302.0 ps for ctrl_clk at SS at the tree stage, on placement estimates).

Synthesis at 833 ps maps the one-cycle paths within the period without a
change of the RTL (run R16). No unit's pipeline, no path that completes in
one cycle and no budget of the base changes. The longest paths at SS after
the tree, classed by ``make path-classes`` in run R16, are the release
engine's candidate selection from the line header (27 to 28 cells), the line
buffer's address from the line header, the tag generation after the match
(24 cells), the predictor's buffered write data after an SRAM read, and the
waiter queue's free map to its count (23 cells).

The grade's netlist has 98,245 cells, 25 of them macros, with 14,347 um2 of
cells, so its starting utilization over the base's core is 62.00%. The
floorplan check reads the grade's own netlist against the same 61.5 to 63.5%.
The scan chains are the base's 32 chains on the same scan ports, restitched
by location on the grade's placement, so their order differs from the base's.
The grade runs every check of the base on its own layout: the floorplan and
scan targets, the clock report at SS and FF on extracted wires, the scan
flush through every chain, the port budgets of its SDC, the route check, the
equivalence of its routed netlist with the RTL and the four-state run.

SLVT cells serve the clock tree and the clock gates (the insertion budget
from the southwest corner), the port buffers (the port budgets), and the
cells on the paths at the setup wall that synthesis and repair choose. The
clock report counts the SLVT share over every standard cell of the routed
layout, taps, fill and decap aside, against the 28% limit. In run R16 the
share is 14.5% (16,897 of 116,639 cells): 1,922 clock tree cells, 718 clock
gates, 918 port buffers, 4,347 repair cells and 8,987 synthesized cells.
There is no cap in synthesis or repair, so the check is the bound.

For IR analysis each macro is taken at 1.38 mW (34.5 mW for the 25 macros),
and the cells' power comes from the workload's activity at the grade's
clock. The static drop is checked by sign-off on the grade's own layout, on
the base's power grid and assumed bumps. In run R16 it is 2.58% on VDD and
2.87% on VSS (18.1 mV against 18.9 mV), both at bank 2's waiter queue, with
170.5 mW on the workload (an estimate, since the SRAM views are typical
only). That leaves 0.8 mV, so a later change that adds current near bank 2
needs a denser grid there.

The grade's layout differs from the base's in two settings of the flow, both
held to the grade:

- The netlist is synthesized at 833 ps with the grade's constraints.
- At the tree stage, after the tree is built and before hold repair, each
  SRAM input pin whose net also feeds logic, and whose driver is within
  100 ps of the setup wall at SS on placement estimates, gets a buffer of
  its own. The macros want 50 ps of hold at every pin. Hold repair delays
  the first driver back from the pin whose setup slack allows it, which on a
  shared net is also the logic's driver, so the logic's path then carries the
  pin's hold buffers. Behind its own buffer the pin's hold delay stays on its
  own branch. Hold repair keeps the setup slack of the branch it delays, so
  the buffered branch is checked for setup as before (run R16).

Dense derivative
================

The processor carries 96 slices, so every square micron of the block counts
96 times. The dense derivative serves a version of the processor with a
tighter mesh pitch. It is the base revision on a smaller outline, at 70%
starting utilization instead of 62%, with the same RTL, clocks, modes,
port budgets, scan ports, pin edges and pin order on each edge, signed off
at the base's 1.05 GHz targets. It has its own sign-off configuration
(``oarlock_dense``), limits and assumed bumps, and its layout is built by
``make flow-dense`` (``views-dense`` and ``own-checks-dense`` as for the
base). The synthesized netlist is the base's, since the RTL and the
constraints are the same. There is no ECO revision of the derivative.

Outline
-------

The outline follows from the netlist frozen at RTL freeze, as the base's
does. Its 14,307 um2 of cells and 17,963 um2 of macros at 70% need a core
of 32,270 / 0.70 = 46,101 um2, which at 1.4:1 is 254.05 by 181.46 um, or
254.07 x 181.44 um on the site and row grid (4,705 sites and 672 rows,
70.00%). With the base's 2.16 um inset the die is 258.39 x 185.76 um, or
47,998 um2, 89% of the base's 54,132 um2. The floorplan script computes
the outline from the frozen figures and the share, so the share is a
setting, and the floorplan check holds the derivative to 69.55 to 70.45%.

The base's arrangement does not fit this outline. Its two rows of tiles
are 89.37 um tall each, because the line buffer (46.8 um) stands over the
filter (42 um), and two such rows take 178.74 of the 181.44 um of core
height, leaving 2.7 um for the spine. Across the core, the strip, line
channel and east strip leave (254.07 - 30) / 3 = 74.69 um for a tile
column, and its channel then comes out 74.69 - 33.25 - 16.72 - 1 = 23.72 um,
under the 24.0 um that section Derived sizes and margins asks for.

Arrangement
-----------

The tile that fits two rows on 181.44 um is one without a macro of 42 um
over the line buffer. Only the waiter queue (33.6 um) fits there, and with
it the column is 46.8 + 0.48 + 33.6 = 80.88 um tall, against 84.48 um for
the two predictors. Such a tile has no place for the filter beside its
channel, so it is wider than the base's. Three of them take 3 x (33.25 +
22.5 + 16.72 + 1 + 8.36 + 6.0) = 263.5 um with the least channel and
filter pocket, over the core width without the strip. The south row
therefore keeps the base's tile, and the north row takes two short tiles
with the filters of both north banks in one column between them.

==================  ======================  ======================================
Region              Place (um)              Contents
==================  ======================  ======================================
Die                 258.39 x 185.76, core   core 254.07 x 181.44
                    inset 2.16
West strip          x 2.16 to 17.16         req_front, verdict_merge, ctrl_regs,
                                            reset synchronizers
South row           y 2.16 to 91.53         banks 0, 1, 2 in the base's tiles,
                                            76.36 um wide, bank 1 mirrored
Line channel        x 93.47 to 103.46,      line wires north and the pin registers
                    south edge to spine     of the pins under it, between the
                                            predictor columns of banks 0 and 1
                                            (13.87 um)
Spine               y 91.53 to 99.09        request and verdict buses, line
                                            distribution, release buses
North row           y 99.09 to 183.6        bank 3 over bank 0, the filters of
                                            banks 3 and 4 in one column, bank 4
                                            mirrored over bank 1
Collector band      x 131.54 to 176.34,     collector and rsp pin registers, under
                    y 172.8 to 183.6        the rsp pins
North-east          x 188.15 to 256.23,     logic of banks 2 and 4, the clock's
                    y 99.09 to 183.6        farthest sinks
==================  ======================  ======================================

The south row is the base's, from the west strip east: bank 0, the line
channel, bank 1 mirrored as a whole so that the line channel runs between
two predictor columns, and bank 2. There is no free strip on the east edge,
because the derivative has no ECO revision that moves pins there.

A north tile has the line buffer at the spine end and the waiter queue
above it at the tile's outer side. The waiter queue faces the widened top
of the channel, between it and the predictor column across the channel.
Bank 3 stands over bank 0 and is laid out as bank 0 is. Behind its
predictors a pocket of 9.0 um is faced by one column that holds the
filters of banks 3 and 4, stacked and turned to face west. Bank 4 follows,
mirrored as a whole, so that its channel lies over bank 1's. The line
buffers of banks 1 and 4 then both face channels that meet across the
spine, as in the base.

The banks' response beats meet where the channels of banks 1 and 4 meet,
because that is near the middle of the five line buffers' read pins. So the
collector stands at the north edge above bank 4's channel and the top of
its tile, under the rsp pins, and the merged beat runs north through the
channel. In the base the collector took the free north-east tile, and its
registers settled where the beats meet, about 100 um from the pins. In the
derivative the collector's own cells (its registers, the rsp pin registers
and their clock gates, 585 cells) are held to a band of 44.8 x 10.8 um
under the pins while the cells spread, which leaves them at about half
density. The band stands between the halos of bank 4's predictors and
waiter queue, since the placer keeps other cells out of it while the cells
spread, and those macros' pins need their registers beside them. Repair and
legalization may place other cells in it afterwards. The north row's east
part, beyond bank 4, has no macros and takes logic of banks 2 and 4.

Sizes and margins
-----------------

**Halos.** The base keeps 5 um on every pin edge. On the derivative's
outline that would take 206.4 um of pin edges a bank, 5,160 um2 in all, and
leave the cells of the routed base (about 17,800 um2 with taps, scan flops,
buffers and repair) at 80% of the free rows. The derivative keeps 2 um,
which leaves them at about 71%. The halo serves pin access only, since the
rows are cut there. With 2 um halos, detailed routing left no marker at a
macro pin in the runs of run D1, except where a routing blockage in a slit
came within spacing of a corner pin (fixed there) and in one candidate that
failed for other reasons.

**Channels.** The channel holds the two halos and the rows for about 1,000
pin registers and gates, 13.8 um at 0.60 placement density, which is 17.8 um
with 2 um halos. The vertical tracks for those wires, 22.4 um at about 45
tracks per um, now bind, so a channel must be at least 22.5 um. The south
tiles are (254.07 - 15 - 10) / 3 = 76.36 um wide on the site grid, so the
nominal channel is 76.36 - 33.25 - 16.72 - 1 = 25.39 um. The M5 strap rule
of section Derived sizes and margins moves macros by up to 2.16 um, and the
channels come out 22.88 to 25.36 um. The north channels take the same
nominal width.

**Pockets.** A south pocket holds the filter's 2 um halo and 2.2 um of rows
for its 75 signal pins, under 5.6 um of M5 tracks for their wires, so the
tracks bind and it must be at least 6.0 um (nominally 16.53 um, as in the
base, with the same keep-out beside the waiter queue). The north pocket
faces two filters, one over the other, so each 42 um of it serves 75 pins,
and it is held to the same 6.0 um (9.0 um nominally, 8.96 um after the strap
rule). Its long sides are macros and its ends are the spine and the north
edge, so its wires leave east or west over the macros on M6. Bank 3's filter
is 25.7 um from its channel, as the base's filter is from its own. Bank 4's
faces away from its channel, and its wires cross the filter column, the
closed slit and bank 4's predictors, about 32 um of M6, which costs about
1 ps. That M6 carried 377 to 386 nets at x 105 to 120 um in the routed
layout of run D1, of about 590 tracks clear of the straps.

**Spine.** The rows leave 181.44 - 89.37 - 84.51 = 7.56 um for the spine,
where the north tile is the predictor column (84.48 um) on the row grid.
In the base's routed layout (run S8) at most 333 nets crossed the spine at
any point, while 1,300 to 1,430 crossed over the macros of both rows on M6,
the only east-west layer there. After the routing reserve the 7.56 um
offer about 320 tracks on M2, M4 and M6, which is less than the base's
spine carried, so the derivative's spine carries its buses only if its own
cells take few of its tracks. Where a south macro and a north macro face each
other across it, the spine therefore has no rows, since a cell there
reaches other logic only along the spine. That keeps 96.2 um of the spine
for wires, 727 um2, and the spine's other parts keep the base's density cap
while the cells spread. In the routed layout of run D1 the spine carried
229 nets at its busiest point (x 150 um).

**Slits.** Two macros closer than 3 um, or a macro that close to the core's
edge, leave a gap that holds no useful row, and the global router counts
tracks in it that lead nowhere. Every such gap is closed to cells and to routing on
M1 to M4. The routing blockage stops 0.2 um short of each end, since a
macro pin stands 24 nm from the macro's corner and the router reads the
blockage as metal. That covers the 0.48 um gaps between stacked macros, the
gaps where two tiles' macros stand back to back (0.73, 1.84 and 2.98 um)
and the 1.09 um between bank 2's predictors and the east edge, 20 in all.

**West strip.** The strip is 15 x 181.44 = 2,722 um2 and holds the same
2,100 flops outside the banks (about 760 um2) as in the base.

Pins
----

The pins keep the base's edges and order on each edge, on the
derivative's die. The west edge is 11.61 um shorter, so the verdict and
request group, 94.08 um at the 0.48 um pitch, is moved down until it ends
under the core's top edge, and the gap after the control group becomes
2.35 um (2.45 um in the base). The line pins stand at 0.144 um, three M5
tracks, and the row ends at the line channel's east side and runs west from
there, stepping over bank 0's predictor column as in the base, from x 39.66
to 103.31 um. Of the 324 pins, 250 stand over bank 0's channel and the
corridor under its waiter queue, and 74 east of its predictors, 69 of them
over the line channel. Their wires share bank 0's channel with the macro
pins' wires. By the channel rule above that channel would need 28 um of
vertical tracks for about 1,250 wires, which overstates it, since most
macro pins end at a register beside them. In the routed layout of run D1,
34.5 vertical wires per um ran in bank 0's channel, against about 45 per um
of supply. At the base's 0.192 um the row ran on east past bank 1's
predictors, and their registers then reached the line channel through the
4.8 um corridor under those macros (run D1). The rsp pins stand at the same
0.144 um, centred over the collector band, from x 130.67 to 177.18 um.

Routing
-------

Global routing ends 19 tracks over the adjusted capacity at the flow's
seed after the route stage's relief, on edges that all have free tracks,
and detailed routing leaves no marker (run S12). Most lie in and beside the spine by the north-west corner of
bank 1's line buffer, where the banks' response beats meet, and the rest
are single tracks, most on M6 at macro pin edges. Zero overflow is therefore
not met on the derivative, and the miss is listed with its figures. Over
placer seeds 1 to 6 the flow of run D1, before the relief and the RTL of
run T3, ended 9 to 24 tracks over, with a median of 10.5.

Clock, power and bumps
----------------------

The clock tree, its cells and its targets are the base's: 380 ps of
insertion for core_clk and 450 ps for ctrl_clk, with 60 ps of skew at SS on
extracted wires, and the SLVT share at most 28%. The farthest sink is about
434 um from the southwest corner by Manhattan distance, against 460 um in
the base. On the routed layout of run D1 (E2) core_clk reaches 310.0 ps at
most and 292.3 ps on average at SS, with 33.1 ps of skew at SS and 30.2 ps at
FF, and the SLVT share is 9.2%. The SRAM clock pins' arrival is planned at the registers' mean
arrival. The tree builder balances each SRAM's clock buffer with the
registers as in the base, and the tree stage then checks every SRAM clock
pin on placement estimates: a macro clocked more than 10 ps before the
registers' mean gets delay cells ahead of its buffer. A macro clocked late
is left as it is, since the registers around it span it.

The assumed bumps keep the base's array of 50 um for each rail, centred on
the die with every 16 um pad over the core, which gives 20 VDD and 15 VSS
bumps on the derivative's die (24 and 20 in the base). On the base's grid
the derivative's static drop at SS was 2.67% on VDD and 3.24% on VSS
(20.4 mV at bank 1's waiter queue), over the 3% limit, because the same
SRAM and cell currents are closer together and the southern VSS row of bumps
stands 40.7 um from the core's edge (run D1). So the derivative's M7 straps
stand at 10.8 um instead of 21.6 um, and an SRAM's current runs a shorter way
on the 0.16 um M6 straps to the next M7 strap. With that grid the drop is
1.62% on VDD and 2.25% on VSS, 4.7 mV under the limit. The M7 straps take
15% of M7's tracks instead of 7.6%, and M7 carries about a third of the
signal wiring's capacity at the end of global routing, so no overflow moved
there.

Protocol models
===============

Two Murphi models check the parking protocol, and ``make model`` runs them
outside CI. The message model has the home, one owner, the waiting cores and
one bank, and treats any message that a state does not expect as an error.
The pipeline model follows one bank edge by edge through DEC, the line port,
the first-copy and buffered-copy registers and the release path, with only
the stalls and bypasses stated here. Both run at the smallest size at which
requests collide: two lines, two entries, three waiters, three waiter rows,
two buffer slots and one owner. They check ownership, data, order and
deadlock.

.. table:: Model runs by make model

   ========  ============  ======  ==============
   Model     States        Time    Result
   ========  ============  ======  ==============
   message   15.7 million  51 s    no error found
   pipeline  16.5 million  205 s   no error found
   ========  ============  ======  ==============

Two rules for the home came out of counterexamples of the message model, and
*Oarlock-SWP integration notes* states them as obligations.

* A miss must not overtake an earlier line message of its own line. A line
  message that the home sent before a miss must reach the line pins no later
  than 2 edges after the miss reaches the request pins (j <= k+2). For
  example, the owner writes back A with value 0, takes A again and writes 1.
  W0's miss to A is taken at k and gets PARK_SNOOP at k+4. The old writeback,
  taken at j >= k+3, matches the new entry, and W0 gets value 0 while the
  owner holds A.
* The home counts a miss as a pending shared grant from the moment it sends
  it. If it waited for the PARK verdict, vrd_ready held low could keep W1's
  verdict back while the home gives A to the owner again, and the owner's
  old writeback would then release W1 with stale data.

Four design rules were switched off one at a time in the pipeline model, and
each gave a counterexample.

================================================  ============================
Rule                                              Without it
================================================  ============================
A miss meeting an entry that leaves PARKED at     the waiter joins a list that
the same edge gets FORWARD                        has left, and is lost
The first-copy register is claimed only when      the waiter in the register
free or freeing                                   is overwritten and lost
A buffered copy bids only with both beats held    a line write between the
                                                  beats costs the copy its
                                                  second beat
Writeback history of 7 edges                      a miss parks after its
                                                  line's writeback has passed
================================================  ============================

The history holds the live LX register and the six before it. With one edge
less, a miss taken 4 edges after the writeback (k = j+4) escapes it. The
history serves latency, not correctness. Without it the message model still
passes, because the home's snoop comes back as SNOOP_NODATA and returns every
such parking, at the cost of a snoop round trip and a RETURN. A miss that
overtakes a SNOOP_DATA is not in the history and takes the same slow path.

Writing the models settled these points, which this specification states in
its sections:

* DEC matches against the table as it stood before the edge, so an entry or
  a slot freed at an edge is not used again at that edge.
* The first-copy register takes beat 1 from the line path at j+4.
* A slot frees once its list is empty, its beat 1 is written and no buffered
  copy still reads it.
* RETURN verdicts enter one per cycle in cycles without a request verdict,
  and a RETURN never overtakes the PARK verdict of its own waiter.

The message model allows one miss per waiter, one CANCEL and one new
ownership per line. Its queues are short (3 requests, 4 verdicts, 2 line
messages, 2 snoops), and the home's snoop path and its invalidations are
single steps. The pipeline model parks every miss (park_all) and leaves out
the predictor, the verdict FIFO and its reservation, the other banks, the
collector and credits, the age counter (a timeout is a tick at any edge) and
resets.

The bench carries each design-rule counterexample as a case: the same-edge
rule and the history in test=latency, the first-copy register and the
two-beat bid in test=tables. The two home rules describe a faulty home. The
bench's home keeps both, so no run shows their failure at the ports.

Verification
============

A Python reference model takes the request and line streams and gives the
expected verdicts, RETURNs and copies. The self-checking testbench compares
the RTL against it with a scoreboard and is written from this specification
and *Oarlock-SWP interface*. ``make bench`` runs the list below in the
simulator, each run starting from random register contents, except
test=xcheck, which ``make xcheck`` runs as a four-state simulation.

.. table:: Bench runs

   ================  ==========================================================
   Run               What it exercises
   ================  ==========================================================
   test=workload     sustained traffic across banks with park_all, request,
                     line and response rates over 2,400 cycles, latencies,
                     activity for power
   test=latency      same-line bursts of 3 to 6 and A A B B patterns,
                     writebacks from 7 edges before to 6 after a same-line
                     miss, a second miss against its entry's snoop answer
                     (offsets -5 to 5), first copies while other lines
                     drain, round-robin between banks, one bank draining alone
   test=tables       24 parked lines in one bank, 16 lines in release with
                     credits withheld while new lines park, every buffer slot
                     taken, waiter rows exhausted, first copies while a bank
                     sends buffered copies, two lines to one bank with no
                     credits
   test=timeout      timeouts, a second wave parking during them, CANCEL,
                     CANCEL against a release (offsets -5 to 5), SNOOP_NODATA,
                     stale tags, unmatched and reserved-kind lines, reserved
                     opcodes, timeouts with vrd_ready held low, then random
   test=axi          register map, strobes, SLVERR, back-to-back accesses with
                     ready held high, random ready, a CTRL write under
                     traffic, STATUS levels
   test=reset_core   core reset at the minimum length in mid-traffic, with
                     partners up, reset with it or apart, each partner reset
                     alone, a request at the first ready
   test=reset_ctrl   control reset at eight phases around an AXI write, an
                     access as it ends, parked lines released after it,
                     default timeout
   test=reset_mixed  both resets at the minimum length, up to two cycles
                     apart, in mid-traffic, first accesses after them
   test=random       random traffic with every opcode, SNOOP_NODATA and
                     stale snoop answers, vrd_ready at 70% then 90%, response
                     credits returned slowly for the first half
   test=predict      parking disabled, the predictor with park_all off at
                     four thresholds, then directed training cases in three
                     sets of every bank: allocation into a free way,
                     replacement of the lowest confidence (lowest way on a
                     tie), confidence up and down and saturating at 3 and 0,
                     a change of owner, and two lines meeting in one filter
                     row or sharing a predictor tag
   test=release      one bank draining alone, 10 waiters in 20 response
                     cycles, in the last bank and in bank 0, then cut lines:
                     a WRITEBACK, a SNOOP_DATA and a SNOOP_NODATA for a line
                     with 3 waiters, each cut after beat 0 by lin_tx_up
                     falling for 20 to 40 cycles with other data on lin_data,
                     after a complete line through the same buffer slot and
                     with a miss at DEC at the cut line's LM, then a complete
                     line for the same parking (dropped), and cut WRITEBACKs
                     of an unparked line with misses right after them, then
                     cut lines of each kind for lines with 2 to 4 waiters,
                     their LM from 3 edges before to 3 after the DEC edge of
                     a CANCEL of the same line, and the same against the
                     entry's timeout at TIMEOUT[15:8] = 1, and at the tick
                     with TIMEOUT[15:8] = 2, each followed by a complete line
                     (dropped) and a DROPPED read. The tick is found from
                     misses of a parked line deciding one per edge around it
   axi, seed 12      test=axi with the directed cases (+stall_bank=1
                     +reset_bank=0 +reset_entry=21): every entry of bank 1
                     parked and released while response credits are
                     withheld, so that 24 lines wait in its buffer slots,
                     then entries 0 to 20 of bank 0 parked and a new line
                     taken at the edge before core_rst_n falls, which
                     allocates entry 21 at the first edge of the bank's
                     reset, and every entry of bank 0 parked after the reset
   test=xcheck       short traffic in which no control output may be unknown
                     after reset
   ================  ==========================================================

The bench top is ``oarlock_bench``. It holds the bench ``oarlock_tb``
and, beside it, the port checks (``tb/port_checks.sv``) and the directed cases
(``tb/directed_cases.sv``), because a module bound into the bench would count
as reaching into the design. The port checks run in every run and read only
the port signals: each entry's snoop tag generation from 1 after a core
reset, AXI readies within 8 control cycles of a control reset, and one write
and one read at a time. The directed cases call the bench's own tasks, so
their traffic goes through the same model. They run beside the axi run,
because that run leaves the core ports idle while it works the registers.

A second bench top, ``axi_overlap_tb`` (``tb/axi_overlap_tb.sv``, ``make
axi-overlap``), drives the AXI port alone with the core ports idle, because
the main bench's master never offers an address while a response waits
and its own rule forbids a transfer then. Its master offers addresses and
write data at random and holds axi_bready and axi_rready low at random, for
up to 16 control cycles. It checks from the ports that a waiting response
keeps valid and payload, one response per access in order with the response
code of section Registers of *Oarlock-SWP interface*, that no write response
is raised while the one before it waits, and read data of CTRL and TIMEOUT
against a model in which a write takes effect at the edge that raises its
axi_bvalid: a read must return a value that the register held between the
edge that took its address and the edge that raised its axi_rvalid. ID and
REQUESTS have fixed values there. It also holds the port checks, and fails
unless each of the three address and data channels made at least one
transfer while a response waited. It runs three seeds of 2,000 writes and
2,000 reads from random register contents, and one of 200 each in the
four-state simulator.

The workload and latency runs give the figures held to the limits (request,
line and response rates of at least 0.99, verdict latency at most 7, release
latency at most 6). test=predict asserts a prediction within 12 misses of a
line missed every 10 cycles by one owner, which is looser than the rule in
section Predictor, and its directed cases check each verdict against the
rule exactly. The arrays start unknown, so those cases keep every start
content that the verdicts seen so far allow. From zeros or ones every verdict
is exact. From a random start about 380 of 410 are. The direction of the tie
rule cannot be seen at the ports (the mirrored rule evicts the same lines),
and the write buffer's merge and drop are not among the cases. No run yet sends a snoop answer whose tag names another
bank or an unaligned AXI address. Short scripts of our own add a scan shift simulation
through every chain, a clock measurement of insertion, skew and SLVT share,
and a floorplan check of the placed design.
