S1: clean sign-off of both revisions
====================================

Run S1 is ``make signoff`` in a fresh clone of commit a22fbbd with an empty
build folder, on 15 cores. It synthesized the frozen RTL, built the base to
GDS (the flow of run R12), made the ECO revision from the base's routed
database, wrote the views of both, ran every check of our own on both
layouts, and then both sign-off runs with ``--record``. It took 67 minutes,
most of it in the two sign-off runs (about 30 minutes each). The figures in
``runs/signoff.csv`` come from it.

Sign-off
--------

::

   SIGNOFF PASS oarlock: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oarlock_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The release runs, ``signoff run --release`` on the same build for each
configuration, then gave::

   SIGNOFF PASS oarlock: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS oarlock_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with the record check passing against the figures that S1 wrote. These mark
release 1.0.

The lock check reads N/A because a fresh clone has no locked folder beside
it; the locked limits file in ``signoff/`` equals the locked copy.

=========================  ============================  ============================
Figure                     Base                          ECO revision
=========================  ============================  ============================
setup, func, SS            +18.7 ps                      +25.6 ps
hold, func, FF             +6.0 ps                       +5.2 ps
worst output, func, SS     +132.6 ps (scan_out[26])      +60.0 ps (rsp_data[93])
clock skew                 35.6 ps                       35.5 ps
port skew, core_clk        14.9 ps                       14.9 ps
static drop VDD / VSS      1.68% / 1.96%                 1.68% / 1.96%
power on the workload      149.3 mW                      149.5 mW
placed cells               117,238                       117,430
die area                   54,132 um2                    54,132 um2
router markers, DRC, LVS   0, pass, pass                 0, pass, pass
=========================  ============================  ============================

The ECO's frozen check, against the base's final DEF::

   frozen logic pass 0 changes
   frozen clock_tree pass 0 changes
   frozen outline pass 0 changes
   frozen pin_order pass 0 changes     (the rsp_ ports are the listed exception)
   frozen placement pass 0 changes     (their port buffers are the listed exception)
   goals eco_touched_cells pass 476 (at most 2500)

Touched cells of the ECO, by kind: 192 added (buffers), 0 resized, 284 moved
(the rsp port buffers, which follow their pins to the east edge), 0
removed, so 476 of 2,500. 955 nets were rerouted.

Port paths before and after the ECO
-----------------------------------

Worst slack in ps of each line and response group under the revision's
constraints (line 476 ps, response 495 ps), from the ECO script's own
report on extracted wires (``eco_timing.txt``): setup at SS, hold at FF.

==========  ================  ==================  ================
Group       Base              Pins moved          ECO revision
==========  ================  ==================  ================
lin in      +102.8 / +18.1    +102.4 / +20.6      +102.7 / +18.1
lin out     +229.1 / +37.8    +224.6 / +32.3      +229.1 / +37.8
rsp in      +147.3 / +19.5    +70.2 / +31.2       +85.0 / +25.9
rsp out     +33.9 / +35.7     -124.0 / +64.3      +28.8 / +67.1
==========  ================  ==================  ================

With the pins on the east edge and the old buffers still in place, the
response outputs missed by 124 ps. Buffering the wires from the collector's
pin registers to the east edge brought them to +28.8 ps by the router and
+60.0 ps by sign-off.

Our own checks
--------------

On both layouts: the floorplan check (11 passed, with the ECO's pins on the
east edge), the clock report (core insertion 372.1 ps at most by placement
estimate, skew 32.5 ps, SLVT 9.0% and 9.1%), the scan flush through all 32
chains, the port budget check (line 476 and response 495 ps on the ECO's
SDC), and equivalence of each routed netlist with the RTL (exit 0). On the
base also the route check (overflow 130 tracks, listed; 0 markers) and the
four-state run.

What was not run
----------------

The route check reads the base flow's reports and was not run on the ECO,
whose routing the sign-off command's routing check judges. The clock report
uses placement estimates, not extracted wires; the sign-off command's
clocks check judges the extracted tree.
