==============================
Oarlock-SWP integration notes
==============================

Oarlock-SWP is the spin-wait coherence predictor of one home slice. One copy
sits at each of the 96 mesh stops beside the home agent. It takes the home's
read misses to lines that another core holds exclusive, tells the home to
forward or park each one, and sends shared copies to the parked requesters
when the line comes back. It is delivered as one flat hard block
(``oarlock``, ASAP7, 274.266 x 197.37 um, 5 banks and 25 SRAM macros) in two
revisions. The base revision has the response port on the north edge. The
ECO revision, which is made from the base's routed database, has it on the
east edge and meets tighter budgets on the line and response ports. Nothing
else differs between them. A 1.2 GHz grade of the base revision has the
base's outline and pins (section 1.2 GHz grade), and a dense derivative of it has the
base's pins on a smaller die (section Dense derivative). The ports, words, handshakes and registers are
given in *Oarlock-SWP interface*.

Pins
====

The outline was fixed at RTL freeze and is the same in both revisions. The
pin order files below are the reference for pin places and are handed over
with the block. Each line gives a port bit, its layer and the x and y of its
pin in um.

========================  ========  ==========================================
File                      Revision  Edge
========================  ========  ==========================================
``flow/pins/west.pins``   both      west, written by ``flow/pins.py`` from the
                                    netlist and the floorplan
``flow/pins/south.pins``  both      south, written by ``flow/pins.py``
``flow/pins/north.pins``  base      north, written by ``flow/pins.py``
``flow/pins/east.pins``   ECO       east, written by ``eco/pins.py`` from the
                                    base layout's placement of the response
                                    pin registers
========================  ========  ==========================================

They place the pins as follows.

================  ========  ==================  ====  ==========================
Edge              Revision  Place (um)          Pins  Ports, in order
================  ========  ==================  ====  ==========================
West, south end   both      y 3.18 to 36.30     70    core_clk, ctrl_clk,
                                                      core_rst_n, ctrl_rst_n,
                                                      scan_en, test_mode,
                                                      scan_in, scan_out
West              both      y 36.78 to 87.18    106   AXI channels AW, W, B, AR
                                                      and R, each with valid
                                                      and ready ahead of its
                                                      fields
West              both      y 89.63 to 183.23   196   vrd_valid, vrd_ready,
                                                      vrd_data, req_valid,
                                                      req_ready, req_data
South             both      x 44.89 to 79.07,   324   lin_valid, lin_credit,
                              96.35 to 108.25,        lin_tx_up, lin_rx_up,
                              125.53 to 141.08        lin_hdr, lin_data, in
                                                      three runs that step over
                                                      the predictor columns of
                                                      banks 0 and 1
North             base      x 207.90 to 269.92  324   rsp_valid, rsp_credit,
                                                      rsp_tx_up, rsp_rx_up,
                                                      rsp_hdr, rsp_data
East              ECO       y 122.75 to 184.76  324   rsp ports, in the order
                                                      of their registers
================  ========  ==================  ====  ==========================

West pins are on M4 at a 0.48 um pitch, north and south pins on M5 at a
0.192 um pitch, and the east pins of the ECO revision on M4 at a 0.192 um
pitch. On the west, south and north edges buses run in ascending bit order,
from south to north on the west edge and from west to east on the others.
The east edge follows the places of the response pin registers, so rsp_data
and rsp_hdr bits are interleaved there, and only ``flow/pins/east.pins``
gives the order. In the ECO revision the north edge has no pins.

Clocks
======

core_clk runs at 952 ps (1.05 GHz) and ctrl_clk at 1904 ps (525 MHz). The
mesh stop divides ctrl_clk from core_clk, so the two are synchronous and rise
together on every other core edge, and the block times paths between them as
ordinary synchronous paths. Both clocks enter at the southwest corner, where
the mesh stop taps its clock (core_clk at y 3.18 um and ctrl_clk at
y 3.66 um on the west edge), and they must arrive there with that phase
relation.

Inside, the targets are 380 ps of insertion for the core tree and 450 ps for
the control tree, with 60 ps of skew, at SS. The control tree is delayed to
match the core tree at the west strip. The core tree is balanced with the
neighbouring slices, which is why it is frozen in the ECO revision
(section Revisions). The timing models give the insertion delay of both
trees.

Measured on the routed base of run S5 with its extracted SPEF, as late
arrivals with the block's 5% derate, the trees come to these figures (the
ECO revision's differ by under 1 ps):

==========  =====================  =====================  ===========  ===========
Clock       Insertion at SS        Insertion at FF        Skew at SS   Skew at FF
==========  =====================  =====================  ===========  ===========
core_clk    324.2 max, 300.8 mean  218.5 max, 197.6 mean  39.9 ps      34.2 ps
ctrl_clk    317.9 max, 316.9 mean  192.3 max, 191.5 mean  2.3 ps       2.7 ps
==========  =====================  =====================  ===========  ===========

Skew is taken over every register and SRAM clock pin of the clock. The
sign-off command's mean arrival, midway between early and late, is 278.7 ps
for core_clk and 294.0 ps for ctrl_clk at SS.

Port budgets
============

Each budget is the delay outside the block, counted from the mean arrival of
the block's clock at its port registers. For an input it is the time that
the top may take from that edge to the pin. For an output it is the time
that the top needs from the pin to the next edge.

=========  =========  ========  =========  ========
Interface  Direction  Clock     Base (ps)  ECO (ps)
=========  =========  ========  =========  ========
request    in         core_clk  333        333
verdict    out        core_clk  381        381
line       in         core_clk  381        476
response   out        core_clk  400        495
AXI        both       ctrl_clk  860        860
scan       both       shift     2,000      2,000
=========  =========  ========  =========  ========

The signals that run against an interface's direction share its budget.
These are req_ready, vrd_ready, lin_credit and lin_rx_up, and rsp_credit and
rsp_rx_up. The up levels in the direction of their interface (lin_tx_up and
rsp_tx_up) have its budget too. In shift mode every port has 2,000 ps. In
functional mode scan_in and scan_out are idle but still timed, at 476 ps
against core_clk.

The setup uncertainty is 30 ps and the hold uncertainty 8 ps. Inputs are
taken as driven by a BUFx4_ASAP7_75t_R cell and outputs as loaded with 5 fF.
Every port except the clocks and resets goes straight into a flop or comes
straight from one. The exceptions are vrd_ready, axi_bready and axi_rready,
which drive the advance enable of their output stage, and the other AXI
inputs, which may pass through logic before their flop.

Credit links and start-up
=========================

Line data and responses are credit-based, and each side shows with an up
level that it is out of reset. lin_rx_up and rsp_tx_up are the block's levels
and rise when its core domain leaves reset. lin_tx_up and rsp_rx_up come from
the line sender and the response receiver at the mesh stop. Credit counts are
zero on both sides after any reset, including power-up, and credits are
granted only when both levels of a link are high.

* On the line link, each time lin_rx_up and lin_tx_up become both high the
  block grants LINE_CREDITS (4) as lin_credit pulses. It then returns one
  pulse for every beat that it takes. While lin_tx_up is low it ignores
  lin_valid and clears the credits that it still owes.
* On the response link, the receiver grants its slots (RSP_CREDITS, 8) when
  both rsp_tx_up and rsp_rx_up are high. The block's count starts at zero and
  is cleared while rsp_rx_up is low, and no copy starts then.

The partners must behave as follows.

=================  ============================================================
Partner            Behaviour
=================  ============================================================
Line sender        Drives lin_tx_up high while out of reset. Clears its credits
                   while lin_rx_up is low. Counts one credit for each cycle of
                   lin_credit high. Starts a line only with at least 2 credits
                   and sends its two beats in consecutive cycles. It sustains
                   one beat per cycle if it registers lin_credit and launches a
                   beat on the following edge. Its own reset lasts at least 12
                   core cycles. A line that its reset cuts between the beats is
                   dropped, and the waiters of the parking it matched get
                   RETURN verdicts.
Response receiver  Drives rsp_rx_up high while out of reset. Grants its slots
                   as rsp_credit pulses when rsp_tx_up rises, or when it comes
                   out of reset while rsp_tx_up is high. Forgets what it
                   granted while rsp_tx_up is low. Returns one pulse for each
                   beat it frees, and never has more than 15 outstanding.
                   Drops the beats that still arrive, up to 4 edges after the
                   block samples rsp_rx_up low. Its own reset lasts at least 12
                   core cycles, and is asserted only with the home agent's
                   reset, because the copies that it drops leave their
                   requesters' misses unanswered.
=================  ============================================================

The order in which the block and its partners leave reset does not matter.
Either link starts when its second level rises.

Home agent
==========

The block's correctness rests on these rules for the home. The first two came
out of counterexamples of the protocol model (*Oarlock-SWP specification*,
section Protocol models).

* A miss must not overtake an earlier line message of its own line. A line
  message that the home sent before a miss must have its beat 0 taken at the
  line pins no later than 2 edges after the miss is taken at the request pins
  (j <= k+2). Otherwise an old writeback can release a new parking with stale
  data while the owner holds the line.
* A miss counts as a pending shared grant from the moment the home sends it,
  not from its PARK or PARK_SNOOP verdict. A verdict held back by vrd_ready
  must not let the home give the line to the owner again as if no grant were
  pending.
* The snoop tag of a PARK_SNOOP verdict is copied into the header of the
  snoop answer.
* At most one snoop is outstanding for a line, and its answer does not arrive
  after the same entry has parked that line twice more. A PARK_SNOOP that
  comes while a snoop of its line is outstanding gets its own snoop once that
  answer has arrived.
* core_rst_n is asserted only with the home's reset (section Resets).

Resets
======

Each domain has an active-low reset pin, core_rst_n and ctrl_rst_n, and both
edges of each may be asynchronous to the clocks. Inside, each pin goes
through two plain flops on its own clock, so the clocks must run during
reset. A reset takes effect at the ports within 4 cycles of its pin.

Either reset must stay low for at least 32 core cycles (16 control cycles).
That covers the block's own pipelines and the credit links, whose partners
must see the up level fall, clear their credits and let the beats in flight
arrive.

A reset of one domain alone does the following.

* A core reset discards every parked waiter, every line in release, the
  verdict FIFO and the counters. It is allowed only while the home agent is
  reset with it, because the home would otherwise wait for verdicts and
  copies that never come. The credit partners need not be reset with it, and
  the up levels restart the links.
* A control reset returns CTRL and TIMEOUT to their defaults, so parking is
  off while the core domain goes on. Parked lines still release or time out,
  with the default timeout. An AXI access in progress gets no response, so the
  AXI master should be reset with it or abandon the access.
* Both together return the whole block to its reset state.

While a domain is in reset its ports accept nothing. A transfer accepted at
the edge at which a reset takes effect inside the block is lost with the
rest of that domain's work. After core_rst_n rises, req_ready, lin_rx_up and
rsp_tx_up rise within 8 core cycles. After ctrl_rst_n rises, the AXI ready
signals rise within 8 control cycles.

Scan and test mode
==================

Sign-off times two modes. In functional mode scan_en and test_mode must be
held at 0. In shift mode both are at 1 and both clock pins run at 10 ns
(100 MHz) in phase. The clock gates take their test enable from scan_en, so
they are open during shift. test_mode bypasses the reset synchronizers, so
the reset pins act directly on the registers, and the tester must hold them
still through the shift.

Full scan uses 32 chains from scan_in[31:0] to scan_out[31:0]. The chains
are stitched after placement and stitched again after the clock tree, leaf
by leaf, so their order comes from the layout and is given only by the
routed netlist. A chain segment holds the flops of one clock domain. The
control domain's flops come first, so at most one chain passes from
ctrl_clk to core_clk, and a lockup latch (``scan_lockup_*``) on the control
clock sits at that point.

Power and static drop
=====================

The sign-off run of the base in run S4 (recorded in ``runs/signoff.csv``)
gives 148.9 mW at SS on the activity of the testbench's sustained workload,
and a static drop of 14.2 mV (2.26%) on VDD and 15.8 mV (2.50%) on VSS,
both at bank 2's waiter queue, against a limit of 18.9 mV (3%). The drop
rose from 1.68% and 1.96% in run S1 when run R13 narrowed the M6 straps
from 0.288 to 0.16 um. These figures are estimates,
because the SRAM views are typical-only and each macro is taken at 1.2 mW
(30 mW for the 25).

The grid has rails on M1 and M2, straps on M5, M6 and M7, and a mesh on M8
and M9, with the VDD and VSS pins on M9. For the drop analysis it is fed from
an assumed bump array on M9, with the bumps of each rail 50 um apart and
those of VDD and VSS offset by half that in both directions. The array is
listed in ``signoff/oarlock.bumps.toml``. If the chip feeds the block less
densely, the drop figures do not hold.

The limit is a static drop of 3% per rail at SS, which is 18.9 mV at
0.63 V. Because the drops of the levels of a hierarchy add, the chip must
share its limit between them. We have taken this block as one flat level
that owns the whole 3%. If integration assigns part of it to the levels
above, the block's limit becomes the rest.

Revisions
=========

The base revision ships first, without the move of the mesh stop. The ECO
revision applies once the neighbour's floorplan is approved and the top level
moves our mesh stop. Both revisions are delivered, and the chip takes the one
that matches the place of the mesh stop.

The ECO revision is made by ``eco/eco.tcl`` from the routed base database. It
moves the rsp ports from the north edge to the east edge, moves their port
buffers with them, and repairs timing for the 476 ps line budget and the
495 ps response budget. Its sign-off configuration is
``signoff/oarlock_eco.toml``, with the same limits as the base's
``signoff/oarlock.toml``, its own budgets and a table of what is frozen.

The following stay as in the base:

* the clock tree,
* the SRAM placement,
* the RTL,
* the outline,
* every pin other than the rsp ports, with its order.

At most 2,500 cells may be added, resized or moved, and the ECO touches
374 cells in run S4 (90 added, 284 moved, none resized; 417 in run S3, 435 in run S2, 476 in run S1). The clock tree of the ECO revision is the base's,
unchanged, as the clock_tree item of the sign-off command's frozen check shows by
comparing its cells, places and sinks with the base database. Its insertion
delay and its balance with the neighbouring slices are therefore those of
the base. The ECO script does not restitch the scan chains. The ECO netlist
is proved equivalent to the unchanged RTL, with scan_en and test_mode at 0,
as the base netlist is.

1.2 GHz grade
=============

A 1.2 GHz grade of the base revision serves the processor version whose mesh
runs at 1.2 GHz. It drops into the same mesh stop as the base: the outline,
the pins and their order files, the modes, the scan ports and the behavior at
every port cycle by cycle are the base's. It has its own netlist and layout,
synthesized and laid out at its own clock from the same RTL, so its timing
models, SPEF and netlist are its own. Its sign-off configuration is
``signoff/oarlock_1200.toml`` and its constraints ``constraints/1200/func.sdc``
(scan shift uses the base's ``constraints/shift.sdc``).

========================  ===========================================
Item                      1.2 GHz grade
========================  ===========================================
core_clk, ctrl_clk        833 ps (1.2 GHz), 1666 ps (600 MHz)
req, vrd budgets          292 and 334 ps
lin, rsp budgets          334 and 350 ps
axi budget                753 ps
scan ports in func        417 ps
insertion, skew targets   380 ps core, 450 ps control, 60 ps skew
========================  ===========================================

On the routed layout of run R16, with its extracted SPEF, core_clk reaches
325.2 ps at most and 308.2 ps on average at SS, with 55.4 ps of skew at SS
and 39.5 ps at FF; ctrl_clk reaches 315.7 ps at most, with 6.6 ps of skew.
The core skew is larger than the base's because the SRAM clock pins arrive
early (269.8 ps at the earliest, against about 290 ps for the earliest
register). The top level's tree is the same for both grades, so the block
presents the same insertion targets.

The grade takes 170.5 mW at SS on the workload at 833 ps, with each SRAM at
1.38 mW for the drop analysis, and drops 16.3 mV (2.58%) on VDD and 18.1 mV
(2.87%) on VSS, both at bank 2's waiter queue, on the base's grid and assumed
bumps. That leaves 0.8 mV of the 3% limit, so the grade needs at least the
base's bump density, and a share of the limit taken by the levels above
would not leave it room. These figures are estimates, as for the base.

``make views-1200`` writes the grade's views into ``build/oarlock-1200/views``
with the same files, the same hand-off SDC per mode and corner and the same
check as for the base. The grade's global routing ended 1 track over the
router's reserve at one gcell edge, with no marker after detailed routing;
``signoff/pending`` lists it.

Dense derivative
================

The dense derivative serves the processor version with a tighter mesh
pitch. It is the base revision on a die of 258.39 x 185.76 um (47,998 um2,
89% of the base's), with the base's RTL, modes, clocks, budgets, scan ports
and the same pins in the same order on each edge, at places of its own. Its
pin order files are ``flow/pins/dense/west.pins``, ``south.pins`` and
``north.pins``, written by ``flow/pins.py`` from its floorplan. The line and
rsp pins stand at 0.144 um rather than 0.192 um, the line pins from x 39.66
to 103.31 um and the rsp pins from x 130.67 to 177.18 um, and the verdict
and request pins end at y 183.13 um. Its sign-off configuration is
``signoff/oarlock_dense.toml``, and ``make views-dense`` writes its views into
``build/oarlock-dense/views`` as for the base.

On the routed layout of run D1 (E2), with its extracted SPEF, core_clk
reaches 310.0 ps at most and 292.3 ps on average at SS, with 33.1 ps of skew
at SS and 30.2 ps at FF, and ctrl_clk 285.4 ps at most. The derivative's M7 power straps stand at
10.8 um, half the base's pitch, because on the base's grid its VSS drop was
3.24%. With the denser M7 it drops 1.62% on VDD and 2.25% on VSS at SS, on
20 VDD and 15 VSS bumps of the same 50 um array, so the levels above may
take about 0.75% of the limit. These figures are estimates, as for the
base. Its global routing ends 19 tracks over the router's reserve, with
no marker after detailed routing (run S12), and ``signoff/pending`` lists it.

Hand-off views
==============

``make views`` writes the views of a routed layout into its ``views`` folder,
and ``make views-eco`` those of the ECO revision, with its constraints.
The whole set, with the hand-off SDC check, takes about a minute (run S5).

========================  ======================================================
File                      Contents
========================  ======================================================
``oarlock.gds``           the merged layout, with the cells' GDS
``oarlock.lef``           abstract: the pins (signals on M4 and M5, VDD and VSS
                          on M9) and an obstruction over the whole die on every
                          layer that the block uses, M1 to M9
``oarlock_ss.lib``        timing model at SS, 0.63 V, 100 C
``oarlock_ff.lib``        timing model at FF
``oarlock.v``             routed netlist, without taps and fill
``oarlock_ss.spef``       parasitics for the SS model
``oarlock_ff.spef``       parasitics for the FF model
``oarlock_func_ss.sdc``   constraints of the functional mode at SS
``oarlock_func_ff.sdc``   constraints of the functional mode at FF
``oarlock_shift_ss.sdc``  constraints of scan shift at SS
``oarlock_shift_ff.sdc``  constraints of scan shift at FF
========================  ======================================================

Each timing model is written from the routed layout by the router's
``write_timing_model``, in a session that loads only its own corner's
Liberty, so that the fast model keeps the fast clock-to-output. Parasitics are
extracted first with the platform's rules. The models come from the
functional constraints without ``set_driving_cell``, so no input driver is
counted into the arcs. They give each output's clock-to-output, each input's
setup and hold against its clock, and the insertion delay of both clock trees.

The hand-off SDC files are plain SDC and source no file. They hold the
constraints that sign-off reads, with one change. Sign-off counts each port
budget from the mean clock arrival at the registers, and its SDC finds the
register nearest that mean in the timer, through a helper of the sign-off
command. The hand-off files name that register instead, for example::

   set_input_delay -clock core_clk \
     -reference_pin [get_pins {u_bank[3].u_tile.u_release.g_staged[0].stored[83]$_DFF_P_/CLK}] \
     -max 333 $req_in

The register nearest the mean differs between SS and FF, so each mode has
one file for each corner, and a comment above the port budgets gives the
register of each clock, the mean arrival and the register's own arrival on
the routed layout with its extracted SPEF. ``make views`` times both the
sign-off SDC and the hand-off SDC on the routed layout and its SPEF, each in
a fresh timer session, and fails unless the worst setup and hold slack of
every port group (req, vrd, lin, rsp, axi, scan) agree within 0.5 ps at both
corners in both modes. ``make views-selftest`` shows that check failing on a
hand-off SDC whose request budget is 10 ps longer. A different routed layout
has a different register nearest the mean, so the files must be written
again from the layout that is handed off.

Note the following before relying on the views:

* The SRAM macros have a single typical Liberty view, which is used at both
  corners. Figures on paths through SRAM pins are therefore estimates.
* The kit's extraction rules hold one RC model. Both SPEF files come from that
  one extraction, so neither has a maximum or minimum RC.
  The extraction leaves out via resistance, which sign-off adds.
* The input setup and hold checks include the block's own 5% derate (10% on
  the SRAMs). The delays of the outputs and of the clock trees do not, and
  the top's derate applies to them.
* The models describe the functional mode only. The scan ports carry only
  their functional arcs, and scan_en and test_mode none. Shift timing at the
  top needs the netlist and SPEF.
* The hand-off SDC files name one register of each clock as the reference of
  the port budgets. They serve this routed layout only, in flat timing with
  its netlist and SPEF.
* Which register is nearest the mean depends on the timer and the
  extraction, since hundreds of registers lie within 0.1 ps of it. The
  sign-off command's own run on the base of run S5 chose other registers
  than the views' timer did, and the port slacks depend on that choice,
  because the timer removes the derate's pessimism only over the clock path
  that the reference register shares with the port register. With the sign-off command's registers written into the
  hand-off SDC, the worst slack of a port group moved by up to 13.4 ps at SS
  (vrd hold, from 76.5 to 89.9 ps) and 5.8 ps at FF (lin hold). Every group
  kept a positive worst slack. Timing at the top should leave that
  much room on the port paths.
* The top cannot route across the block on any layer, because the power mesh
  takes M8 and M9.

The RTL, the scripts, the three sign-off configurations and the pin order files
are in the repository with the views.
