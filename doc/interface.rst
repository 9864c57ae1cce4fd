=====================
Oarlock-SWP interface
=====================

Oarlock-SWP takes read misses from the home agent on the request port and
answers each with one verdict on the verdict port. Lines come back on the line
port (writebacks and snoop answers), and the block sends shared copies to
parked requesters on the response port. Control and status registers sit on
an AXI4-Lite slave on the control clock. This document gives what is seen at
these ports, and the internals are in *Oarlock-SWP specification*.

Ports
=====

Budgets are the input or output delay in picoseconds, counted from the mean
clock arrival at the port registers. The signal that runs against an
interface's main direction shares that interface's budget. In shift mode every
port has 2,000 ps. The ECO revision changes the lin and rsp budgets and moves
the rsp ports to the east edge (section ECO budgets below).

========================  =======  ======  =====  ======  ==============================
Port                      Dir      Width   Clock  Budget  Meaning
========================  =======  ======  =====  ======  ==============================
core_clk                  in       1                      core clock, 952 ps
ctrl_clk                  in       1                      control clock, 1904 ps,
                                                          divided from core_clk
core_rst_n                in       1       async          core reset, active low
ctrl_rst_n                in       1       async          control reset, active low
req_valid                 in       1       core   333     request valid
req_data                  in       96      core   333     request word
req_ready                 out      1       core   333     request ready (registered)
vrd_valid                 out      1       core   381     verdict valid
vrd_data                  out      96      core   381     verdict word
vrd_ready                 in       1       core   381     verdict ready
lin_valid                 in       1       core   381     line beat valid
lin_hdr                   in       64      core   381     line header
lin_data                  in       256     core   381     line beat data
lin_credit                out      1       core   381     one credit per cycle high
lin_tx_up                 in       1       core   381     the line sender is out of
                                                          reset
lin_rx_up                 out      1       core   381     our line input is out of reset
rsp_valid                 out      1       core   400     response beat valid
rsp_hdr                   out      64      core   400     response header
rsp_data                  out      256     core   400     response beat data
rsp_credit                in       1       core   400     one credit per cycle high
rsp_tx_up                 out      1       core   400     our response sender is out of
                                                          reset
rsp_rx_up                 in       1       core   400     the response receiver is out
                                                          of reset
axi_awvalid, axi_awready  in, out  1, 1    ctrl   860     write address handshake
axi_awaddr                in       12      ctrl   860     write byte address
axi_wvalid, axi_wready    in, out  1, 1    ctrl   860     write data handshake
axi_wdata, axi_wstrb      in       32, 4   ctrl   860     write data and byte strobes
axi_bvalid, axi_bready    out, in  1, 1    ctrl   860     write response handshake
axi_bresp                 out      2       ctrl   860     OKAY (0) or SLVERR (2)
axi_arvalid, axi_arready  in, out  1, 1    ctrl   860     read address handshake
axi_araddr                in       12      ctrl   860     read byte address
axi_rvalid, axi_rready    out, in  1, 1    ctrl   860     read data handshake
axi_rdata, axi_rresp      out      32, 2   ctrl   860     read data, OKAY (0) or SLVERR
                                                          (2)
scan_en, test_mode        in       1, 1    shift  2000    scan shift enable, test mode
scan_in, scan_out         in, out  32, 32  shift  2000    scan chains
========================  =======  ======  =====  ======  ==============================

Every port except the clocks and resets goes straight into a flop or comes
straight from one. vrd_ready, axi_bready and axi_rready are the exceptions.
They drive the advance enable of their output stage directly, so a verdict or
AXI response is transferred exactly once at an edge with valid and ready high.
The other AXI inputs may pass through logic before their flop. The slave has no
AXI protection signals.

ECO budgets
-----------

The ECO revision moves every rsp port (rsp_credit and the rsp up levels
included) to the east edge. Its budgets differ from the table above only for
two interfaces.

=========  ==========  ===================
Ports      Base (ps)   ECO revision (ps)
=========  ==========  ===================
lin_*      381         476
rsp_*      400         495
=========  ==========  ===================

Words
=====

.. table:: Request word req_data

   =====  =====================================================================
   Bits   Field
   =====  =====================================================================
   2:0    opcode, 0 MISS, 1 CANCEL, 2 to 7 reserved (answered FORWARD, nothing
          changes)
   9:3    requester
   16:10  owner
   32:17  transaction id
   78:33  line address (physical address bits 51:6)
   95:79  reserved, ignored
   =====  =====================================================================

.. table:: Verdict word vrd_data

   =====  ==============================================================
   Bits   Field
   =====  ==============================================================
   2:0    code, 0 FORWARD, 1 PARK_SNOOP, 2 PARK, 3 RETURN, 4 CANCEL_DONE
   9:3    requester
   16:10  zero
   32:17  transaction id
   78:33  line address
   82:79  snoop tag bank (PARK_SNOOP only, else 0)
   87:83  snoop tag entry 0 to 23 (PARK_SNOOP only, else 0)
   88     snoop tag generation (PARK_SNOOP only, else 0)
   95:89  zero
   =====  ==============================================================

A request verdict echoes the request's requester, transaction id and line
address. A RETURN carries those of the parked waiter that it hands back. The
snoop tag is the 10-bit value {generation, entry, bank} in vrd_data[88:79],
and the home copies it into the header of its snoop answer.

Every entry's generation is 0 after a core reset and toggles each time the
entry is allocated. The first PARK_SNOOP that names an entry after a core
reset therefore carries generation 1, the next one 0, and so on. This holds
for every core reset of at least the minimum length (section Resets at the
ports), even when a request taken just before the reset allocates an entry
at the reset's first edge in the bank. After a shorter reset the
generations are not specified. A control reset leaves the generations as
they are.

.. table:: Line header lin_hdr

   =====  =====================================================================
   Bits   Field
   =====  =====================================================================
   1:0    kind, 0 WRITEBACK, 1 SNOOP_DATA, 2 SNOOP_NODATA, 3 reserved (line
          dropped)
   2      beat number
   12:3   snoop tag, generation (12), entry (11:7), bank (6:3), SNOOP_DATA and
          SNOOP_NODATA only
   58:13  line address
   63:59  reserved
   =====  =====================================================================

.. table:: Response header rsp_hdr

   =====  ============================
   Bits   Field
   =====  ============================
   6:0    requester of the waiter
   22:7   transaction id of the waiter
   23     beat number
   63:24  zero
   =====  ============================

rsp_data carries the line's beat of that number. A line goes to bank
``line_address[7:0] mod BANKS``, the same as its requests.

Handshakes
==========

Request and verdict
-------------------

A request is taken at an edge at which req_valid and req_ready are both high.
req_ready is registered and does not depend on req_valid. It is high only
when the verdict FIFO (8 entries, the vrd pin register included) can hold
every request already in the pipeline plus one, so the sender need not hold
a request while req_ready is low. req_ready also drops for one cycle when a
RETURN has waited 16 cycles (section Verdict FIFO full).

A verdict is transferred at an edge at which vrd_valid and vrd_ready are both
high. Once vrd_valid is high it stays high with vrd_data unchanged until the
transfer. Request verdicts leave in request order. The RETURN verdicts of one
line leave in the arrival order of its waiters. How RETURNs interleave with
request verdicts and with the RETURNs of other lines is free.

Credits
-------

Line data and responses are credit-based, and each credit is worth one beat.
Every line message, SNOOP_NODATA included, is exactly two beats, beat 0 then
beat 1 in consecutive cycles, with the same header apart from the beat bit.
Every copy is two beats in the same way. A credit is one cycle of lin_credit
or rsp_credit high.

A line whose beat 1 is not taken at the edge after its beat 0, because
lin_tx_up fell or lin_valid was low, is cut. A cut line is dropped and counted
in DROPPED. It sends no copy and does not count as a writeback for the
writeback window. A PARKED entry that it matches goes RETURNING, as for a
SNOOP_NODATA, so its waiters get RETURN verdicts (*Oarlock-SWP
specification*, section Line rules).

Each side shows with an up level that it is out of reset. Credit counts start
at zero after any reset, and the receiving side grants its initial credits
only when it sees both levels high.

.. table:: Line port (we receive)

   ======  ====================================================================
   Side    Rule
   ======  ====================================================================
   Block   lin_rx_up is high while our core domain is out of reset.
   Block   Each time lin_rx_up and lin_tx_up become both high, we owe the
           sender LINE_CREDITS = 4 credits.
   Block   Every beat taken adds one owed credit. We send one credit per cycle
           while any is owed, so a beat taken at edge j has its credit on
           lin_credit from edge j+1 when nothing else is owed.
   Block   lin_valid is ignored, and the owed count is cleared, while lin_tx_up
           is low.
   Block   Every beat with lin_valid high is taken the cycle it arrives, since
           line writes win every conflict inside a bank.
   Sender  drives lin_tx_up high while it is out of reset.
   Sender  clears its credits while lin_rx_up is low.
   Sender  starts a line only with at least 2 credits and spends one per beat.
   ======  ====================================================================

.. table:: Response port (we send)

   ========  ==================================================================
   Side      Rule
   ========  ==================================================================
   Block     rsp_tx_up is high while our core domain is out of reset.
   Block     Our credit count is 0 after reset and is cleared while rsp_rx_up
             is low. Each rsp_credit pulse adds one, up to 15.
   Block     A copy starts only when the count less the beats already committed
             is at least 2, and beat 1 follows beat 0 in the next cycle.
   Block     rsp_valid is not gated by rsp_rx_up. When rsp_rx_up falls, no
             new copy starts, and beats already taken from the banks still
             go out, up to 4 edges after the first edge that samples
             rsp_rx_up low. A copy whose beat 0 has left sends beat 1 in the
             next cycle in any case.
   Receiver  grants its slots (RSP_CREDITS = 8) each time rsp_tx_up rises, or
             when it comes out of reset while rsp_tx_up is high.
   Receiver  returns one credit for each beat it frees and never grants more
             than 15 outstanding.
   Receiver  drops beats that arrive while it is in reset.
   ========  ==================================================================

Latency
=======

**Verdict latency** is v - k. Edge k takes the request (req_valid and
req_ready high), and edge v first loads the vrd pin register with its
verdict, which is the edge after which vrd_valid shows it. The design gives
exactly 6 while vrd_ready has kept the verdict FIFO from backing up. The
limit is 7. A backed-up FIFO loads its next verdict at the edge that
transfers the one ahead, so it sends a verdict in every cycle with vrd_ready
high.

**Release latency** is r - j. Edge j takes beat 0 of a returning line, and
edge r loads the rsp pin register with beat 0 of that line's first copy. The
design gives 5, or 6 when the first copy waits for beat 1 of a copy already
under way. The limit is 6, and it holds while response credits are available
(count less committed beats at least 2) and the first copy goes through its
bank's first-copy register.

**Rates.** The block takes one request per cycle while consecutive requests go
to different banks, or to one bank, since a bank also takes one per cycle. It
takes one line beat per cycle and sends one response beat per cycle unless
both need one bank's buffer, so N waiters of one line take 2N response cycles.
One exception costs a response cycle: the collector starts no buffered copy
at an edge where two releasing lines have reached the line pin register two
edges apart (*Oarlock-SWP specification*, section Release).

Registers
=========

The AXI4-Lite slave uses a 12-bit byte address and 32-bit data. Accesses are
word aligned, and an address with bits 1:0 not zero counts as unmapped and
answers SLVERR.

=======  =========  ======  ==========  =======================================
Address  Name       Access  Reset       Fields
=======  =========  ======  ==========  =======================================
0x000    CTRL       rw      0x00000020  [0] park_enable, [1] park_all, [5:4]
                                        threshold (predictor confidence)
0x004    TIMEOUT    rw      0x00001000  [15:0] timeout in core cycles, resolved
                                        to 256 cycles by [15:8], 0 in [15:8]
                                        disables
0x008    STATUS     ro                  [0] core domain out of reset, [1]
                                        rsp_rx_up, [2] lin_tx_up
0x00C    ID         ro      0x00201805  [3:0] BANKS, [15:8] ENTRIES (24),
                                        [23:16] SLOTS (32), value given for 5
                                        banks
0x010    REQUESTS   ro      0           requests taken
0x014    PARKED     ro      0           PARK and PARK_SNOOP verdicts
0x018    FORWARDED  ro      0           FORWARD verdicts
0x01C    RETURNED   ro      0           RETURN verdicts
0x020    RESPONSES  ro      0           copies sent, counted at beat 1
0x024    DROPPED    ro      0           lines dropped (no match, no slot,
                                        reserved kind, or a snoop tag of
                                        another bank)
=======  =========  ======  ==========  =======================================

Counters are 32 bits, wrap, live in the core domain and are reset by the core
reset only. A counter is updated two core cycles after its event, so a read
can miss the events of the last few cycles. Unwritten bits of the rw
registers read 0, and writes honour wstrb. A write to a read-only register, or any access to an unmapped address,
answers SLVERR and changes nothing. Mapped accesses answer OKAY. AW and W may
arrive in either order. A write to CTRL or TIMEOUT is stored at the control
edge W that raises axi_bvalid. The banks use the new park_enable and
park_all for requests whose DEC edge (k+4) is W+3 or later, and the new
TIMEOUT at ticks from core edge W+3 on. The new CTRL.threshold reaches
requests whose DEC edge is W+4 or later. For example, with CTRL = 0x20 stored
at W = 86 after 0x23, a MISS taken at edge 84 (DEC 88) still gets PARK_SNOOP.

The slave takes one write and one read at a time. Once it has taken a write
address or write data, axi_awready or axi_wready stays low at least until the
edge that raises axi_bvalid for that write. Once it has taken a read address,
axi_arready stays low at least until the edge that raises axi_rvalid for that
read. The cycle at which a ready rises again is free, and a master must not
count on it (the design raises it at that same edge). The next address can
therefore be taken while the response before it waits for its ready. The
next write is stored, or the next read made, no earlier than the edge that
transfers that response.

Resets at the ports
===================

===========================================  ===============================
Port                                         During its domain's reset
===========================================  ===============================
req_ready, vrd_valid, rsp_valid, lin_credit  low
lin_rx_up, rsp_tx_up                         low
AXI ready and valid outputs                  low
req_valid, lin_valid, rsp_credit, vrd_ready  ignored
AXI inputs                                   ignored
vrd_data, rsp_hdr, rsp_data, AXI data        not reset, no meaning while
                                             valid is low
scan_out                                     driven 0 in the RTL
===========================================  ===============================

The minimum length is 32 core cycles for either reset (16 control cycles),
and what a shorter reset leaves in the block is not specified.
Both edges of each reset are synchronized inside, so a reset takes effect at
the ports within 4 cycles of its pin. A transfer that a port accepts at the
edge at which the reset takes effect inside is lost, like the work already
in the block. After core_rst_n rises, req_ready,
lin_rx_up and rsp_tx_up rise within 8 core cycles, and a request presented in
the first cycle with req_ready high is taken. After ctrl_rst_n rises, an AXI
access presented in the first control cycle and held is taken when its ready
first rises, within 8 control cycles.

A core reset is allowed only with the home agent's reset. What each reset
does inside the block is given in *Oarlock-SWP specification*, section Clocks,
resets and modes.

Where requests meet
===================

Edges below use k for the edge that takes a request and j for the edge that
takes beat 0 of a line, as in section Latency. A request decides at DEC (edge
k+4). A line compares at LX (edge j+1, with the entry state of that edge) and
takes effect at LM (edge j+2).

Same-line requests in consecutive cycles
----------------------------------------

A request sees every same-line request taken before it. MISS A at 10 is
predicted and allocates an entry at 14 (PARK_SNOOP at 16). MISS A at 11 finds
that entry at 15 and gets PARK at 17, behind the first waiter. If the first
got FORWARD, the second is decided on its own. A CANCEL A at 11 would move the
new entry to RETURNING at 15, so the first requester gets PARK_SNOOP and
later a RETURN.

A request and its line in one cycle
-----------------------------------

With k = j, a WRITEBACK of A falls in the writeback window below, so the
request gets FORWARD. A SNOOP_DATA releases its entry at j+2, and the request
at DEC (j+4) no longer finds it and is decided by the rules for a new line,
so it may start a new parking. A SNOOP_NODATA moves its entry to RETURNING at
j+2. The request then gets FORWARD while the entry returns, or starts a new
parking if the entry has already become FREE. Which of the two depends on how
fast the RETURNs leave, so the order is free, and no waiter is lost in either
case. The entry becomes FREE at the edge that loads its last RETURN into the
bank's RETURN register, and DEC can allocate it from the next edge on, so the
new parking's verdict can leave ahead of the old waiters' last RETURN.

A writeback around a request
----------------------------

DEC compares each miss with the writebacks that its bank took from k-4 to
k+2.

==================  ===========================================================
Writeback taken at  Outcome
==================  ===========================================================
j <= k-5            The writeback has been handled. The miss is decided by the
                    ordinary rules and may park.
k-4 <= j <= k+2     FORWARD, because the line has gone home. No waiter is
                    appended.
j >= k+3            The miss parks (or joins a list) at k+4, the writeback
                    finds the entry at its compare and releases it with this
                    waiter.
==================  ===========================================================

For example, a predicted MISS A at 20 and a WRITEBACK of A at 23 give
PARK_SNOOP at 26 and the copy's beat 0 at 28. The home's snoop answer for that
tag then finds no PARKED entry and is dropped.

A miss behind an older line message
-----------------------------------

The home must not let a miss overtake a line message of the same line that
it sent earlier. Beat 0 of such a message must be taken no later than k+2,
where k is the edge that takes the miss. The block cannot tell an old
writeback taken at j >= k+3 from a new one, so it would release the new
parking with the old data (*Oarlock-SWP specification*, section Protocol
models).

CANCEL against a release
------------------------

A CANCEL always gets CANCEL_DONE with the normal latency. If its DEC edge
(k+4) comes after the line's LM or at the same edge, the line wins and the
waiters get copies. If it comes before, the entry goes RETURNING, its waiters
get RETURN verdicts, and the line finds no PARKED entry and is dropped (and
credited). A CANCEL at 10 and a line with beat 0 at 12 meet at edge 14, so
the copies are sent.

A timeout against a returning line
----------------------------------

The timeout moves an entry to RETURNING at a tick edge t. If t is at or
before j+1, the line finds no PARKED entry and is dropped, and the waiters get
RETURN verdicts. With t = j+2 the line wins and the waiters get copies. A
timeout never touches a line that has already started release.

A late snoop answer
-------------------

A SNOOP_DATA or SNOOP_NODATA acts only on the entry named by its tag, and only
if that entry is PARKED with the tag's generation and the header's address.
Entry 3 of bank 1 parks A with generation 1 and times out. It then parks A
again with generation 0. The first snoop's answer arrives with tag generation
1, matches nothing and is dropped, while the new parking waits for its own
answer. Because the generation is one bit, the home must keep at most one
snoop outstanding for a line and must not let an answer arrive after the same
entry has parked that line twice more. A snoop answer whose tag names a bank
other than the bank of its address is dropped at the line input, credited
and counted in DROPPED, as is a line of the reserved kind.

SNOOP_NODATA
------------

A SNOOP_NODATA that matches moves its entry to RETURNING, and its waiters get
RETURN verdicts in arrival order. Its data beats are ignored, and both beats
are credited. One that matches nothing is dropped.

Two lines for one parking
-------------------------

The first line to reach LX releases the entry. A second line for the same
parking (a writeback after the snoop answer, or the reverse) finds no PARKED
entry and is dropped.

A request for a line in release
-------------------------------

A line in release has no entry. A miss to it starts a new parking by the
ordinary rules, because the home sends a miss only when some core holds the
line exclusive again. A CANCEL for it gets CANCEL_DONE and the copies
continue.

Buffer-port conflicts
---------------------

A bank's line buffer has one port. A line write wins and release reads wait.
A buffered copy bids at the collector only once both of its beats are held in
the bank, so the two beats of every copy leave in consecutive cycles. The
copies of one line leave in arrival order. Each bank goes round-robin over
its lines in release, one copy per turn. The collector takes first copies
first, then buffered copies round-robin among the banks. A newly released
line joins its bank's turns at the next choice, when the bank may already
have chosen up to two copies of other lines whose beat 0 has not left.

Verdict FIFO full
-----------------

req_ready is high only while the FIFO can hold every request in flight plus
one, so no request verdict is ever lost. A RETURN uses a cycle with no request
verdict and enters only when the FIFO's free entries exceed the requests in
flight. At most one RETURN enters per cycle, and a bank whose RETURN entered
at one edge has none taken at the next. When a RETURN has waited 16 cycles,
req_ready drops for one cycle and one FIFO entry stays reserved until that
RETURN enters. A RETURN never leaves ahead of the PARK or PARK_SNOOP verdict
of its own waiter. With vrd_ready held low the FIFO fills, req_ready falls,
and every verdict is delivered once vrd_ready rises.

Credits at zero
---------------

With fewer than 2 response credits no copy starts. A first copy already in
its bank's first-copy register stays there. A new line returning to that bank
meanwhile cannot claim the register, so its first waiter stays on its list
and is served from the buffer, and the release latency limit does not hold
for that line. When credits return, first copies go ahead of buffered ones.

A request meeting its entry leaving
-----------------------------------

When a miss reaches DEC at the same edge at which its entry leaves PARKED (by
release, SNOOP_NODATA, a cut line, a line with no slot or a timeout), it gets
FORWARD and is not appended. With beat 0 of a SNOOP_DATA for A at 12 (LM at
14), MISS A at 10 gets FORWARD at 16. MISS A at 11 finds no entry at 15 and
may start a new parking.

Resets apart on credit links
----------------------------

=============================  ================================================
Reset                          What happens on the links
=============================  ================================================
Our core reset, partners up    lin_rx_up and rsp_tx_up fall. The line sender
                               clears its credits and stops, and beats still on
                               the wire are ignored. The receiver stops
                               expecting beats. After the reset both levels
                               rise, we owe 4 line credits and the receiver
                               grants its slots.
Line sender reset alone        lin_tx_up falls, we ignore lin_valid and clear
                               the owed count. A line whose beat 1 the reset
                               stops is cut (section Credits). When lin_tx_up
                               rises again we owe 4 credits.
Response receiver reset alone  rsp_rx_up falls and we clear our credit count.
                               No copy starts. Beats already taken from the
                               banks go out for up to 4 more edges, and the
                               receiver drops them, so those waiters lose
                               their copies. Lines in release wait until the
                               receiver grants its slots again. The receiver
                               may therefore be reset only with the home
                               agent, as core_rst_n is.
Control reset                  no effect on the links.
=============================  ================================================

A partner's own reset (lin_tx_up or rsp_rx_up low) must last at least 12 core
cycles. That covers the edge at which we sample its level, the 4 edges of
beats that we still send after sampling rsp_rx_up low, and up to 3 cycles of
wire and registers in each direction, so every beat and credit already on its
way arrives while the partner is still in reset.
