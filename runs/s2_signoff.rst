S2: clean sign-off of both revisions on the R13 floorplan
=========================================================

Run S2 is ``make signoff`` in a fresh clone of commit 56982dc with an empty
build folder, on 15 cores. It synthesized the frozen RTL, built the base to
GDS with the floorplan of run R13, made the ECO revision from the base's
routed database, wrote the views of both, ran every check of our own on both
layouts, and then both sign-off runs with ``--record``. It took 64 minutes.
The figures in ``runs/signoff.csv`` come from it. The release runs
(``--release``) were not repeated on this build.

Sign-off
--------

::

   SIGNOFF PASS oarlock: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oarlock_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check reads N/A because a fresh clone has no locked folder beside
it; the locked limits file in ``signoff/`` equals the locked copy.

=========================  ============================  ============================
Figure                     Base                          ECO revision
=========================  ============================  ============================
setup, func, SS            +22.2 ps                      +22.2 ps
hold, func, FF             +10.5 ps                      +10.5 ps
worst output, func, SS     +101.1 ps (scan_out[27])      +60.6 ps (rsp_data[80])
clock skew                 32.3 ps                       32.3 ps
port skew, core_clk        14.2 ps                       14.2 ps
static drop VDD / VSS      2.25% / 2.50%                 2.25% / 2.50%
power on the workload      148.8 mW                      148.9 mW
placed cells               116,463                       116,614
die area                   54,132 um2                    54,132 um2
router markers, DRC, LVS   0, pass, pass                 0, pass, pass
=========================  ============================  ============================

The static drop rose from 1.68% and 1.96% in run S1 because R13 narrowed the
M6 straps; the worst point on both rails is bank 2's waiter queue.

The ECO's frozen check, against the base's final DEF::

   frozen logic 0 changes
   frozen clock_tree 0 changes
   frozen outline 0 changes
   frozen pin_order 0 changes     (324 changes allowed: the rsp_ ports)
   frozen placement 0 changes     (284 changes allowed: their port buffers)

Touched cells of the ECO: 151 added (buffers), 0 resized, 284 moved (the
rsp port buffers, which follow their pins to the east edge), 0 removed, so
435 of 2,500.

Port paths before and after the ECO
-----------------------------------

Worst slack in ps of each line and response group under the revision's
constraints (line 476 ps, response 495 ps), from the ECO script's own
report on extracted wires (``eco_timing.txt``): setup at SS, hold at FF.

==========  ================  ==================  ================
Group       Base              Pins moved          ECO revision
==========  ================  ==================  ================
lin in      +118.8 / +25.5    +107.1 / +26.7      +119.1 / +25.5
lin out     +278.6 / +28.4    +279.3 / +28.2      +278.5 / +28.4
rsp in      +103.1 / +73.0    +27.0 / +111.8      +57.8 / +94.0
rsp out     +40.6 / +37.9     -80.9 / +67.2       +27.3 / +64.1
==========  ================  ==================  ================

Our own checks
--------------

On both layouts: the floorplan check (11 passed, banks 1 and 4 mirrored,
the ECO's pins on the east edge), the clock report (core insertion 369.2 ps
at most and 349.4 ps mean by placement estimate, skew 38.2 ps, SLVT 7.0%),
the scan flush through all 32 chains, the port budget check (line 476 and
response 495 ps on the ECO's SDC), and equivalence of each routed netlist
with the RTL (exit 0). On the base also the route check (overflow 33
tracks, listed as route_overflow; 0 markers; setup +18.5 ps at SS and hold
+10.5 ps at FF by the router) and the four-state run (BENCH PASS).

What was not run
----------------

The route check reads the base flow's reports and was not run on the ECO,
whose routing the sign-off command's routing check judges. The clock report
uses placement estimates, not extracted wires; the sign-off command's
clocks check judges the extracted tree. The release runs were not repeated.
