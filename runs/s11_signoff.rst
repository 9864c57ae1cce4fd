S11: the four configurations in one make signoff
================================================

Run S11 is ``make signoff`` in a fresh clone of commit 3d202d9 with an empty
build folder, on 15 cores, started at 06:16 UTC on 2026-12-26, with nothing
else running on the machine but the placement runs of run R17's seed screen
until 07:45 (4 threads, lowest priority). Commit 3d202d9 has the flow and RTL of
run S10 (commit 486075a) and the bench of commit adbf97f, and ``make
signoff`` runs its four configurations in two chains side by side: the base
and then the ECO revision from its database, and the dense derivative and
then the 1.2 GHz grade. Each configuration's layout, views, our own checks,
added-cell counts and sign-off run (``signoff run --record -j 4``) follow
one another in its chain.

``make signoff`` exited 0 at 10:15 UTC, 3 hours 59 minutes after it
started. The base's and the derivative's layouts, views and our own checks
came first, side by side; their sign-off runs ended at 08:18 and 08:19, the
ECO revision's at 10:06 and the grade's at 10:15, each 102 to 113 minutes
long with another beside it. Memory peaked at 42.5 GB of the machine's 47 GB,
with up to 2 GB in a swap file that was added for this run; from 08:50 an
``--only sdc`` run of the ECO configuration (the ninth attempt at
``eco_port_budgets``, at the lowest priority but one) shared the machine
with the second pair; it was stopped at 10:19, during its shift-mode
audit and before a verdict, since the session ended (``signoff/pending``).

Results
-------

::

   SIGNOFF PASS oarlock: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oarlock_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oarlock_dense: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oarlock_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff chains: base chain status 0, derived chain status 0

Every check of our own passed on each layout except zero global routing
overflow, which the route check reads as listed on the three full
layouts::

   OPEN  overflow 2 tracks over the adjusted capacity at the end of global routing (listed as route_overflow)
   OPEN  overflow 21 tracks over the adjusted capacity at the end of global routing (listed as route_overflow_dense)
   OPEN  overflow 2 tracks over the adjusted capacity at the end of global routing (listed as route_overflow_1200)

That covers, on each layout, the floorplan and scan check, the clock
report, the scan flush, the port budgets, the route check, equivalence of
the routed netlist with the RTL, the four-state run and the hand-off SDC
check, and on the ECO revision the frozen list check and its self-test
(``rsp_port_buffers: PASS signoff/oarlock_eco.toml lists the base's 284
buffers on 324 response ports``). ``runs/signoff.csv``, which each run
rewrote with ``--record``, came out unchanged.

The layouts equal run S10's: the final DEF of each of the four
configurations is the same file, byte for byte, as run S10's.

Figures
-------

From the sign-off reports. They equal run S10's to the last digit, as the
layouts do.

==========================  ============  ============  ============  ============
Figure                      Base          ECO revision  Grade         Dense
==========================  ============  ============  ============  ============
setup slack (ps)            +24.3         +25.5         +8.8          +23.3
hold slack (ps)             +8.7          +8.7          +4.1          +10.0
clock skew (ps)             30.1          30.2          33.4          38.0
VDD and VSS drop            2.26%, 2.51%  2.26%, 2.51%  2.59%, 2.88%  1.62%, 2.23%
power (mW)                  149.7         149.8         169.8         148.1
placed cells                117,288       117,479       117,601       115,940
mutants, all and control    29 of 30, 18  same bench    same bench    29 of 30, 18
                            of 20                                     of 20
==========================  ============  ============  ============  ============

The design is not signed off while the three overflows and
``eco_port_budgets`` stay open in ``signoff/pending``.
