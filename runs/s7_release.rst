S7: release 1.2, with the 1.2 GHz grade
=======================================

Run S8 (``s8_release.rst``) repeated this release at commit 8eb8c1b with one
clean ``make signoff`` that exited 0, and the README marks that commit. This
record stays as the release's first build.

Run S7 is ``make signoff`` in a fresh clone of commit 9a6a7ad with an empty
build folder, on 15 cores, in a folder beside the locked limits, followed by
``signoff run --release`` on the three configurations on that build, each
with its own ``--out``. It builds the base, the ECO revision from the base's
database and the 1.2 GHz grade from the same RTL, their views, our own
checks on each layout, the added-cell counts and the three sign-off runs.

Times (UTC, 2026-12-24):

- ``make signoff``: 18:22 to 19:45, 84 minutes, exit 2 (see below). The
  three layouts, views and our own checks were done by about 18:34.
- ``signoff run signoff/oarlock_1200.toml --release -j 4``: 19:53 to 20:41,
  exit 0.
- ``signoff run signoff/oarlock.toml --release -j 4``: 19:59 to 20:43, exit
  0, beside the grade's.
- ``signoff run signoff/oarlock_eco.toml --release -j 5``: 20:42 to 21:33,
  exit 0.
- ``signoff run signoff/oarlock.toml --record -j 5``, the base's step of
  ``make signoff`` run again by hand on the same build: 20:54 to 21:47,
  exit 0.

Layouts
-------

The router's stage figures of the base and the ECO revision equal run S6's
to the last digit, and the grade's equal run R16's::

   base   stage route wns 10.3 tns 0 hold 9.4 area 35733 cells 117043 drc 0 check_drc 0 opens 0 antennas 0
   eco    stage eco wns 16.2 tns 0 hold 9.4 area 35742 cells 117133 drc 0 check_drc 0 antennas 0 touched 374
   1200   stage groute wns 7.4 tns 0 hold 9.7 area 35695 cells 116664 overflow 1
   1200   stage route wns 8.6 tns 0 hold 9.4 area 35695 cells 116664 drc 0 check_drc 0 opens 0 antennas 0

Our own checks
--------------

Every check of our own passed on all three layouts: the floorplan and scan
targets, the clock report at SS and FF on extracted wires, the scan flush,
the port budgets of each configuration's SDC, the route check, equivalence
of each routed netlist with the RTL (exit 0), the four-state run, and the
hand-off SDC check of every mode and corner (0.00 ps apart in every group).
The grade's route check reads ``OPEN overflow 1 tracks ... (listed as
route_overflow_1200)``, so zero overflow is not reached on the grade.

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
=========================  ==================  ==================  ==================

Sign-off
--------

::

   SIGNOFF PASS oarlock_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oarlock_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oarlock_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults            (--release)
   SIGNOFF PASS oarlock: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults                 (--release)
   SIGNOFF PASS oarlock_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults                  (--release)
   SIGNOFF PASS oarlock: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record        (make's step run again)

The base's sign-off run of ``make signoff`` (with ``--record``) did not
finish. A ``--release`` run of the base, started by hand at 18:32 to run
beside it, took the machine's 47 GB at 18:38, and the kernel ended both with
the out-of-memory killer (two processes of about 9.5 and 7.2 GB). ``make
signoff`` went on with the ECO revision and the grade, as it runs every step,
and then failed because one step had failed. A second try at 19:09, a base
release run beside the grade's sign-off run with ``-j 3``, was ended by the
same killer at 19:17 (it was started with a raised out-of-memory score, so
that the kernel would choose it). The release runs were then run two at a
time with ``-j 4`` or ``-j 5``, which stayed under 40 GB. The base's step of
``make signoff`` (``signoff run signoff/oarlock.toml --record``) was then run
again by hand on the same build, beside the ECO revision's release run. Its
release run, which runs every check of the sign-off run and the record check
as well, had already passed. The release runs compared the recorded figures
(record check, 21 items each) and passed; each printed the same four mutant
survivors as in run S6 (14, 90, 91 and 106), since the bench of run T1 came
later.

Sign-off figures:

=========================  ==========  ============  =============
Figure                     Base        ECO revision  1.2 GHz grade
=========================  ==========  ============  =============
period                     0.952 ns    0.952 ns      0.833 ns
setup slack                +24.4 ps    +29.3 ps      +16.8 ps
hold slack                 +9.1 ps     +9.1 ps       +9.2 ps
clock skew (sign-off)      34.3 ps     34.0 ps       31.4 ps
port skew                  14.7 ps     14.6 ps       14.1 ps
power on the workload      148.94 mW   149.05 mW     170.55 mW
static drop, worst rail    2.50%       2.50%         2.87%
placed cells               117,018     117,108       116,639
=========================  ==========  ============  =============

The grade's recorded figures were written into ``runs/signoff.csv`` by
its run with ``--record``, and that file is committed after the release;
the rows of the base and the ECO revision did not change.

What was not run
----------------

- The bench files that catch mutant 106 (run T1) were committed after
  9a6a7ad, so S7's mutants check ran the bench of release 1.1. Commit 9a6a7ad
  also carries a paragraph of the specification that names the twelfth
  bench run, which its ``design.json`` does not yet have; the later commits
  bring the two together.
- CI (``.ci/run``) was rehearsed in a fresh clone of commit 30d2c05, which
  adds run T1's bench files to 9a6a7ad, with an empty HOME: exit 0 in 24
  minutes (21:26 to 21:50), with two sign-off runs sharing the machine. It
  was not run on 9a6a7ad itself.
