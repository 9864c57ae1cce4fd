==============================
Oarlock-SWP integration notes
==============================

Oarlock-SWP is the spin-wait coherence predictor of one home slice, placed
once at each of the 96 mesh stops beside the home agent. It is delivered as
one flat hard block (``oarlock``) in two revisions that differ only in the
side of the response pins and in two port budgets. The ports, words, handshakes
and registers are given in *Oarlock-SWP interface*.

Pins
====

The die is 274.266 x 197.37 um, fixed at RTL freeze and held by the
floorplan script as numbers, and the pin script writes the pin order file of each
revision from the netlist and the floorplan. That file is the reference and
is handed over with the revision, and the table below gives the base
revision's pins as it places them.

================  ==================  ========================================
Edge              Place (um)          Pins, in order
================  ==================  ========================================
West, south end   y 3.18 to 36.30     core_clk, ctrl_clk, core_rst_n,
                                      ctrl_rst_n, scan_en, test_mode, scan_in,
                                      scan_out
West              y 36.78 to 87.18    AXI ports
West              y 89.63 to 183.23   verdict ports, then request ports, from
                                      the spine between the bank rows
                                      northwards
South             x 44.89 to 106.91   line ports, ending at the east side of
                                      the line channel between the first and
                                      second bank columns
North, east part  x 208.00 to 270.01  response ports (base revision)
East                                  response ports (ECO revision), beside
                                      the collector region
================  ==================  ========================================

West pins are on M4 at a 0.48 um pitch, and north and south pins on M5 at a
0.192 um pitch. Buses run in ascending bit order from south to north on the
west edge and from west to east on the north and south edges.

Clocks
======

core_clk runs at 952 ps and ctrl_clk at 1904 ps. The mesh stop divides
ctrl_clk from core_clk, so the two are synchronous and rise together on every
other core edge, and the block times paths between them as ordinary
synchronous paths. Both must arrive at the southwest corner with that phase
relation. Inside, the core tree has an insertion of at most 380 ps and the
control tree at most 450 ps, with 60 ps of skew, at SS. The control tree is
balanced to the core tree at the west strip. The core tree is balanced with
the neighbouring slices and is frozen in the ECO revision.

Resets
======

Each domain has an active-low reset pin, and both of its edges may be
asynchronous to the clocks. Inside, each goes through two flops on its own
clock, so the clocks must run for the whole reset. The rules are:

* Either reset must stay low for at least 32 core cycles (16 control cycles).
* core_rst_n may be asserted only while the home agent is reset with it,
  because a core reset discards every parked waiter and every line in
  release. The home may stay in reset longer.
* ctrl_rst_n may be asserted alone at any time. Parking turns off, the core
  domain goes on, and an AXI access in progress gets no response, so the AXI
  master should be reset with it or abandon its access.
* The credit partners may be reset at any time, apart from us, and the up
  levels restart the links.
* In test mode the reset synchronizers are bypassed, and the reset pins act
  directly.

A transfer accepted at the edge at which a reset takes effect inside the
block is lost with the rest of that domain's work.

After core_rst_n rises, req_ready, lin_rx_up and rsp_tx_up rise within 8 core
cycles. After ctrl_rst_n rises, the AXI ready signals rise within 8 control
cycles.

Credit partners
===============

The line sender and the response receiver at the mesh stop must behave as
follows.

=================  ============================================================
Partner            Behaviour
=================  ============================================================
Line sender        Drives lin_tx_up high while out of reset. Clears its credits
                   while lin_rx_up is low. Counts one credit for each cycle of
                   lin_credit high. Starts a line only with at least 2 credits
                   and sends its two beats in consecutive cycles. It sustains
                   one beat per cycle if it registers lin_credit and launches a
                   beat on the following edge.
Response receiver  Drives rsp_rx_up high while out of reset. Grants its slots
                   (RSP_CREDITS, 8) as rsp_credit pulses when rsp_tx_up rises,
                   or when it comes out of reset while rsp_tx_up is high.
                   Forgets what it granted while rsp_tx_up is low. Returns one
                   pulse for each beat it frees, and never has more than 15
                   outstanding. Drops the beats that still arrive, up to 4
                   edges after the block samples rsp_rx_up low.
=================  ============================================================

Home agent
==========

The block's correctness rests on these rules for the home. The first two came
out of counterexamples of the protocol model (*Oarlock-SWP specification*,
section Protocol models).

* A miss never overtakes an earlier line message of its own line. A line
  message that the home sent before a miss must have its beat 0 taken at
  the line pins no later than 2 edges after the miss is taken at the request
  pins (j <= k+2). Otherwise an old writeback can release a new parking with
  stale data while the owner holds the line.
* A miss counts as a pending shared grant from the moment the home sends it,
  not from its PARK or PARK_SNOOP verdict. A verdict held back by vrd_ready
  must not let the home give the line to the owner again as if no grant were
  pending.
* The snoop tag of a PARK_SNOOP verdict is copied into the header of the
  snoop answer.
* At most one snoop is outstanding for a line, and its answer never arrives
  after the same entry has parked that line twice more.
* core_rst_n is asserted only with the home's own reset (section Resets).

Port budgets
============

Budgets count from the mean clock arrival at the block's port registers. The
signal that runs against an interface's direction shares its budget. In shift
mode every port has 2,000 ps.

=========  ========  =========  =================
Interface  Clock     Base (ps)  ECO revision (ps)
=========  ========  =========  =================
request    core_clk  333        333
verdict    core_clk  381        381
line       core_clk  381        476
response   core_clk  400        495
AXI        ctrl_clk  860        860
=========  ========  =========  =================

The setup uncertainty is 30 ps and the hold uncertainty 8 ps. Inputs are
taken as driven by a BUFx4_ASAP7_75t_R cell and outputs as loaded with 5 fF.

IR drop
=======

The block's grid is fed from an assumed bump array on M9, 50 um apart for each
rail, and its limit is a static drop of 3% per rail at SS (18.9 mV at 0.63 V).
Because the drops of the levels of a hierarchy add, the chip must share its
limit between them. We have taken this block as one flat level that owns the
whole 3%. If integration assigns part of it to the levels above, the block's
limit becomes the rest. Each SRAM macro is taken at 1.2 mW (30 mW for the
25), and since their views are typical-only, the power and IR figures are
estimates.

Hand-off views
==============

``make handoff`` builds, from a clean checkout, the views of each revision:
GDS, LEF, Liberty, the netlist, SPEF and the SDC for each mode (func and
shift). The RTL, the scripts, both sign-off configurations and both pin orders
are in the repository with them.

Revisions
=========

The base revision has the rsp ports on the east part of the north edge. The
ECO revision is made from the routed base database by the ECO script, after
the top level moves our mesh stop. It moves the rsp ports to the east edge
and meets the 476 ps line budget and the 495 ps response budget. Its clock
tree, SRAM placement, RTL and every other pin are those of the base, and at
most 2,500 cells are added, resized or moved. Its netlist is proved
equivalent to the unchanged RTL, and its count of touched cells is reported
against that limit. Both revisions are delivered, and the chip picks the one
that matches the placement of the mesh stop.
