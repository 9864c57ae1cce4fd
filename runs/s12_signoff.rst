S12: the four configurations in one make signoff, with the route stage's relief
===============================================================================

Run S12 is ``make signoff`` in a fresh clone of commit 2b8af73 with an empty
build folder, on 15 cores, started at 11:58 UTC on 2026-12-26, with nothing
else running on the machine but the short global routing sessions of run
R18 in its first minutes. Commit 2b8af73 has the RTL, bench and floorplan of
run S11 (commit 3d202d9) and the route stage's relief of run R18, which
reroutes the nets of the gcell edges that global routing and its repair
leave over the adjusted capacity. ``make signoff`` runs its four
configurations in two chains side by side: the base and then the ECO
revision from its database, and the dense derivative and then the 1.2 GHz
grade.

``make signoff`` exited 0 at 16:49 UTC, 4 hours 51 minutes after it started.
The sign-off runs ran from 12:08 to 14:16 (base), 12:11 to 14:19 (dense
derivative), 14:24 to 16:31 (ECO revision) and 14:30 to 16:49 (grade),
two at a time, most of each in the ``sdc`` check (6,864 s on the base).
Memory peaked at 45.0 GB of the machine's 47 GB, with up to 1.0 GB in a
swap file that was added for this run and removed after it.

Results
-------

::

   SIGNOFF PASS oarlock: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oarlock_dense: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oarlock_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oarlock_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff chains: base chain status 0, derived chain status 0

Global routing, as the route stage printed it for the route check::

   base   route step groute overflow 2
          route relief round 1: 42 nets kept to M4-M7, overflow 2 to 0
   grade  route step groute overflow 1
          route step groute_repair overflow 2
          route relief round 1: 27 nets kept to M4-M7, overflow 2 to 2
          route relief round 2: 0 nets kept to M4-M7, overflow 2 to 1
          route relief round 3: 0 nets kept to M4-M7, overflow 1 to 1
   dense  route step groute overflow 20
          route step groute_repair overflow 21
          route relief round 1: 185 nets kept to M4-M7, overflow 21 to 19
          route relief round 2: 0 nets kept to M4-M7, overflow 19 to 19

These equal run R18's sessions on run S11's placements. The placements are
run S11's, since no stage before routing changed. Detailed routing left 0
markers on the base, the grade and the derivative.

Every check of our own passed on each layout. The route check passed on the
base with no overflow and no listed row, and read the grade's and the
derivative's overflow as listed::

   PASS  overflow 0 tracks over the adjusted capacity at the end of global routing
   OPEN  overflow 1 tracks over the adjusted capacity at the end of global routing (listed as route_overflow_1200)
   OPEN  overflow 19 tracks over the adjusted capacity at the end of global routing (listed as route_overflow_dense)

That covers, on each layout, the floorplan and scan check, the clock
report, the scan flush, the port budgets, the route check and its
self-test, equivalence of the routed netlist with the RTL, the four-state
run and the hand-off SDC check, and on the ECO revision, made again from
this base's routed database, the frozen list check and its self-test
(``rsp_port_buffers: PASS signoff/oarlock_eco.toml lists the base's 284
buffers on 324 response ports``) and equivalence of its netlist with the
RTL. ``runs/signoff.csv`` was rewritten by ``--record`` with this run's
figures.

Figures
-------

From the sign-off reports, and the router's slack after routing on
extracted wires (route stage, SS).

==========================  ============  ============  ============  ============
Figure                      Base          ECO revision  Grade         Dense
==========================  ============  ============  ============  ============
setup slack (ps)            +25.0         +25.7         +8.5          +24.4
hold slack (ps)             +8.8          +8.7          +4.7          +9.8
clock skew (ps)             28.3          28.3          33.4          36.6
VDD and VSS drop            2.26%, 2.51%  2.26%, 2.51%  2.59%, 2.88%  1.62%, 2.23%
power (mW)                  149.7         149.8         169.8         148.1
placed cells                117,288       117,468       117,601       115,940
ECO touched cells           n/a           464 (180      n/a           n/a
                                          added, 284
                                          moved)
route stage setup, SS (ps)  +14.1         n/a           +1.7          +12.6
overflow (tracks)           0             n/a           1             19
mutants, all and control    29 of 30, 18  same bench    same bench    29 of 30, 18
                            of 20                                     of 20
==========================  ============  ============  ============  ============

Against run S11 the base's setup slack rose by 0.7 ps and its skew fell
from 30.1 to 28.3 ps, the grade's setup fell by 0.3 ps and its hold rose
from +4.1 to +4.7 ps, and the ECO revision touches 464 cells against 475.

The design is not signed off while ``route_overflow_1200``,
``route_overflow_dense`` and ``eco_port_budgets`` stay open in
``signoff/pending``.
