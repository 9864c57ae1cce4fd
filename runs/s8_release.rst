S8: release 1.2, one clean make signoff
=======================================

Run S7 built release 1.2 at commit 9a6a7ad, but its ``make signoff`` exited
with a failure: the base's sign-off step was ended by the out-of-memory
killer when a release run was started beside it. Run S8 repeats the release
at commit 8eb8c1b, which is 9a6a7ad with the bench of run T1, the
reconciled specification and documents. Between the two commits no file
that the layouts are built from changed (RTL, constraints, flow, floorplan,
pins), and the stage figures below equal S7's to the last digit.

Run S8 is ``make signoff`` in a fresh clone of commit 8eb8c1b with an empty
build folder, on 15 cores, in a folder beside the locked limits (``signoff
lock``: LOCK PASS), with no other run on the machine, followed by ``signoff
run --release`` on the three configurations on that build, each with its own
``--out``.

Times (UTC, 2026-12-24 and 25):

- ``make signoff``: 22:27 to 00:25, 118 minutes, exit 0. The three layouts,
  views, our own checks and added-cell counts took about 16 minutes; the
  sign-off runs then took 31 (base), 39 (ECO revision) and 32 minutes
  (grade), one after the other. Memory peaked at 35.4 GB.
- ``signoff run signoff/oarlock.toml --release -j 4``: 00:26 to 01:11, exit
  0.
- ``signoff run signoff/oarlock_1200.toml --release -j 4``: 00:26 to 01:11,
  exit 0, beside the base's. Memory peaked at 43.5 GB with the two side by
  side.
- ``signoff run signoff/oarlock_eco.toml --release -j 5``: 01:20 to 02:01,
  exit 0, beside a probe of the sign-off command's ``sdc`` check (``--only
  sdc -j 3``, the sixth attempt listed under ``eco_port_budgets`` in
  ``signoff/pending``).

Layouts
-------

The router's stage figures (``runs.txt`` of each layout)::

   base   stage place wns 19.8 tns 0 hold 5.4 area 34835 cells 109733 routable 1
   base   stage cts wns 8.5 tns 0 hold 10.1 area 35733 cells 117043
   base   stage groute wns 6.9 tns 0 hold 10.0 area 35733 cells 117043 overflow 0
   base   stage route wns 10.3 tns 0 hold 9.4 area 35733 cells 117043 drc 0 check_drc 0 opens 0 antennas 0
   eco    stage eco_pins wns -84.9 tns -385 hold 10.2 area 35733 cells 117043
   eco    stage eco_repair wns 12.4 tns 0 hold 10.2 area 35742 cells 117133
   eco    stage eco wns 16.2 tns 0 hold 9.4 area 35742 cells 117133 drc 0 check_drc 0 antennas 0 touched 374
   1200   stage place wns 14.4 tns 0 hold 5.4 area 34950 cells 111066 routable 1
   1200   stage cts wns 9.6 tns 0 hold 10.0 area 35695 cells 116664
   1200   stage groute wns 7.4 tns 0 hold 9.7 area 35695 cells 116664 overflow 1
   1200   stage route wns 8.6 tns 0 hold 9.4 area 35695 cells 116664 drc 0 check_drc 0 opens 0 antennas 0

Our own checks
--------------

Every check of our own passed on all three layouts: the floorplan check (11
items each), the clock report at SS and FF on extracted wires, the scan
flush (32 chains, 23,360 flops), the port budgets of each configuration's
SDC, the route check, equivalence of each routed netlist with the RTL (exit
0), the four-state run, and the hand-off SDC check of every mode and corner.
The grade's route check reads ``OPEN overflow 1 tracks over the adjusted
capacity at the end of global routing (listed as route_overflow_1200)``, so
zero overflow is not reached on the grade; the base's reads ``PASS overflow
0 tracks``.

=========================  ==================  ==================  ==================
Figure                     Base                ECO revision        1.2 GHz grade
=========================  ==================  ==================  ==================
starting utilization       61.92%              61.92%              62.00%
core_clk insertion at SS   324.2 max, 300.8    324.2 max, 300.9    325.2 max, 308.2
                           mean                mean                mean
core_clk skew SS / FF      39.9 / 34.2 ps      39.3 / 34.0 ps      55.4 / 39.5 ps
ctrl_clk insertion at SS   317.9 max           317.9 max           315.7 max
SLVT share                 8.2%                8.2%                14.5%
port budgets               333/381/381/400/    333/381/476/495/    292/334/334/350/
                           860 ps, met         860 ps, met         753 ps, met
global routing overflow    0                   not rerouted        1 (listed)
route setup / hold (SS)    +10.3 / +9.4 ps     n/a                 +8.6 / +9.4 ps
=========================  ==================  ==================  ==================

Sign-off
--------

::

   SIGNOFF PASS oarlock: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oarlock_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oarlock_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oarlock: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults                 (--release)
   SIGNOFF PASS oarlock_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults            (--release)
   SIGNOFF PASS oarlock_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults                  (--release)

Each release run passed the record check (21 items for the base and the
grade, 22 for the ECO revision), which compares its figures with those in
``runs/signoff.csv``, and printed the same three mutant survivors.

The sign-off figures (``report.json`` of each run of ``make signoff``) equal
run S7's in every figure but two: the share of control-logic mutants caught
rose from 85% to 90% (18 of 20, the bench of run T1) and the bench's
simulation time differs. The mutants check printed three survivors in each
run (14, 90 and 91); run T1 gives their reasons. ``make signoff`` rewrote
``runs/signoff.csv`` with ``--record`` and left it unchanged.

=========================  ==========  ============  =============
Figure                     Base        ECO revision  1.2 GHz grade
=========================  ==========  ============  =============
period                     0.952 ns    0.952 ns      0.833 ns
setup slack                +24.4 ps    +29.3 ps      +16.8 ps
hold slack                 +9.1 ps     +9.1 ps       +9.2 ps
clock skew (sign-off)      34.3 ps     34.0 ps       31.4 ps
power on the workload      148.94 mW   149.05 mW     170.55 mW
static drop, worst rail    2.50%       2.50%         2.87%
placed cells               117,018     117,108       116,639
mutants, control logic     18 of 20    18 of 20      18 of 20
=========================  ==========  ============  =============

What was not run
----------------

- The bench top of run T2 (``make axi-overlap``) came after commit 8eb8c1b
  and is not part of the sign-off command's bench, so this run did not run
  it.
- CI (``.ci/run``) ran after the release runs in a fresh clone of commit
  76a6f31 (8eb8c1b with the bench of run T2) with an empty HOME: exit 0 in
  23 minutes (02:22 to 02:45), alone on the machine. It was not run on
  8eb8c1b itself.
