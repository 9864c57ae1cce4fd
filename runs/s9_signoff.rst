S9: the four configurations from one clean make signoff
=======================================================

Run S9 is ``make signoff`` in a fresh clone of commit ba53cc3 with an empty
build folder, on 15 cores, with no other run on the machine. It builds the
base, the ECO revision, the 1.2 GHz grade and the dense derivative of run
D1, with their views, our own checks and added-cell counts, and signs off
all four with ``--record``. Commit ba53cc3 is release 1.2 (8eb8c1b) with
the AXI back-pressure bench of run T2, the dense derivative and documents.

It ran from 05:48 to 08:19 UTC on 2026-12-25, 151 minutes, and exited 0.
The four layouts, their views, our own checks and the added-cell counts took
26 minutes, and the sign-off runs then took about 31 minutes each, one after
the other. Memory peaked at 38.0 GB.

::

   SIGNOFF PASS oarlock: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oarlock_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oarlock_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oarlock_dense: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of our own passed on each layout, except zero global routing
overflow on the grade and the derivative, which the route check reads as
listed::

   OPEN  overflow 1 tracks over the adjusted capacity at the end of global routing (listed as route_overflow_1200)
   OPEN  overflow 24 tracks over the adjusted capacity at the end of global routing (listed as route_overflow_dense)

That covers, on each layout, the floorplan and scan check (11 items), the
clock report at SS and FF on extracted wires, the scan flush through all 32
chains, the port budgets of each configuration's SDC, the route check,
equivalence of the routed netlist with the RTL (exit 0), the four-state run
and the hand-off SDC check of every mode and corner. On the derivative the
floorplan check also failed, as it must, on its layout with a row added 5 um
above the core (68.03% starting utilization).

The base, the ECO revision and the grade are the same as in run S8: their
final DEF and routed netlist are equal to S8's byte for byte, and their
sign-off figures are the same to the last digit. So the changes of run D1
to the floorplan, pin, bump, grid and tree scripts leave the other three
configurations as they were.

The dense derivative against the base
-------------------------------------

Both from this run, at commit ba53cc3. Cell counts come from ``make
added-cells``, and the sign-off figures from each run's report.

======================================  ============================  ============================
Figure                                  Base                          Dense derivative
======================================  ============================  ============================
die area                                54,132 um2 (274.27 x 197.37)  47,999 um2 (258.39 x 185.76)
core area                               52,113 um2                    46,098 um2
starting utilization                    61.92%                        70.00%
placed utilization (sign-off)           69.10%                        77.91%
placed cells without taps, fill, decap  117,043                       115,890
taps                                    9,465                         8,016
hold buffers                            6,035                         5,028
repair buffers and inverters            10,857                        10,257
repair remapped logic                   933                           1,020
clock tree buffers                      1,774                         2,325
cell area (sign-off)                    17,770 um2                    17,717 um2
routed wire length (sign-off)           1,204 mm                      1,166 mm
global route wire length                1,467 mm                      1,430 mm
power on the workload                   148.9 mW                      148.9 mW
static drop, worst rail                 2.50%                         2.25%
setup / hold slack (sign-off)           +24.4 / +9.1 ps               +25.1 / +9.7 ps
clock skew (sign-off)                   34.3 ps                       32.5 ps
======================================  ============================  ============================

The derivative holds the same logic on 89% of the base's die. It has 1,007
fewer hold buffers, 600 fewer repair buffers and 3% less wire, and 551 more
clock tree buffers, which the tree builder used on the denser placement. Its
cells' area is the same to 0.3%, so the power on the workload is the same
(148.9 mW, an estimate, since the SRAM views are typical only). Its static
drop is lower than the base's, because its M7 straps stand at 10.8 um
against 21.6 um (run D1).

Release runs
------------

``signoff run --release -j 4`` ran on S9's build for the base and the dense
derivative, side by side with their own ``--out``, from 08:26 to 09:08 (base)
and 09:06 (derivative). Memory peaked at 41.3 GB with the two together.

::

   SIGNOFF PASS oarlock: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS oarlock_dense: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each passed its record check (21 items), which compares its figures with the
rows that ``make signoff`` wrote into ``runs/signoff.csv``. The release runs
of the ECO revision and the grade were not run, so release 1.3 is not
marked.

What was not run
----------------

- CI (``.ci/run``) was not run by hand on commit ba53cc3. The derivative's
  part of ``make ci`` was run piecewise on a development build: its flow,
  views, route check, equivalence, checks, the floorplan check's failure
  case and ``signoff run --early`` on its placed DEF, which passed (5
  checks, SIGNOFF PARTIAL as expected of an early run).
