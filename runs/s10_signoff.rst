S10: the four configurations with lines cut between their beats
================================================================

Run S10 rebuilds every configuration from the RTL of run T3, in which a line
acts only once its beat 1 is taken, and signs each off at its own limits
with the ECO revision's frozen check naming only the response port's
buffers. It is ``make signoff`` in a fresh clone of commit 486075a with an
empty build folder, on 15 cores, started at 18:49 UTC on 2026-12-25.

The four layouts, their views, our own checks and the added-cell counts took
32 minutes. The base's sign-off run then started, and its ``sdc`` check
alone took 62 minutes on this machine, so four runs in a row would not have
ended in the session. At 20:20 the rest of the sequence was stopped by
ending the shell of make's recipe (make then exited 2), while the base's run
went on to its end. The other three runs were started by hand on the same
build, in the same clone, with ``--record`` and ``-j 4``, two or three at a
time. The ECO revision's first run was ended by the kernel's out-of-memory
killer at 21:13, 53 minutes in, while the grade's run shared the machine
(42 GB in use), and was started again at 21:19. The dense derivative's run
was started twice beside them, with a higher out-of-memory score so that the
killer would take it first, and the killer ended it both times, about 7
minutes in. It was run again alone on the same build and in the same clone
the next day, started at 00:13 UTC on 2026-12-26, and took 94 minutes. Only
an ``--only sdc`` run of the ECO revision (the eco_port_budgets row in
``signoff/pending``, tried an eighth time) and short simulator runs shared
the machine, and memory peaked at 38.2 GB.

Results
-------

::

   SIGNOFF PASS oarlock: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oarlock_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oarlock_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oarlock_dense: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of our own passed on each layout except zero global routing
overflow, which the route check reads as listed on all three full
layouts::

   OPEN  overflow 2 tracks over the adjusted capacity at the end of global routing (listed as route_overflow)
   OPEN  overflow 2 tracks over the adjusted capacity at the end of global routing (listed as route_overflow_1200)
   OPEN  overflow 21 tracks over the adjusted capacity at the end of global routing (listed as route_overflow_dense)

That covers, on each layout, the floorplan and scan check, the clock report
at SS and FF on extracted wires, the scan flush through all 32 chains, the
port budgets of each configuration's SDC, the route check, equivalence of the
routed netlist with the RTL (exit 0), the four-state run and the hand-off SDC
check of every mode and corner, and on the ECO revision the frozen list
check and its self-test::

   rsp_port_buffers: PASS signoff/oarlock_eco.toml lists the base's 284 buffers on 324 response ports
   PASS check-eco-frozen fails on a list with line port buffer hold18912

The base's route check is new as a miss. It held 0 tracks before this RTL
change, at the flow's seed only, and now ends 2 over in the die margin over
bank 4's filter macro (run T3's record gives the wires). The grade's
overflow moved from one M4 edge at a slit between stacked macros to two
edges in the spine, and the derivative's fell from 24 to 21 tracks.

A development build of the same RTL on the same machine, before the clone,
gave a base, ECO revision and grade whose final DEF equals this run's byte
for byte.

Against run S9
--------------

Figures from the sign-off reports and our own clock report, at the same
limits. Run S9 is commit ba53cc3, before the change.

==========================  ===============  ===============  ===============  ===============  ===============  ===============
Figure                      Base S9          Base S10         ECO S9           ECO S10          Grade S9         Grade S10
==========================  ===============  ===============  ===============  ===============  ===============  ===============
setup slack (ps)            +24.4            +24.3            +29.3            +25.5            +16.8            +8.8
hold slack (ps)             +9.1             +8.7             +9.1             +8.7             +9.2             +4.1
core clock skew, own SS     39.9             33.1             39.3             33.1             55.4             34.8
SLVT share                  8.2%             8.8%             8.2%             8.8%             14.5%            11.4%
VSS drop                    2.50%            2.51%            2.50%            2.51%            2.87%            2.88%
power (mW)                  148.9            149.7            149.0            149.8            170.5            169.8
placed cells                117,018          117,288          117,108          117,479          116,639          117,601
overflow (tracks)           0                2                n/a              n/a              1                2
==========================  ===============  ===============  ===============  ===============  ===============  ===============

The grade lost 8 ps of setup and 5 ps of hold margin, and its skew fell by
20 ps, because its placement and tree came out differently. Its worst
paths were not read again in this run.

The dense derivative, against run S9 at its own limits:

==========================  ===============  ===============
Figure                      Dense S9         Dense S10
==========================  ===============  ===============
setup slack (ps)            +25.1            +23.3
hold slack (ps)             +9.7             +10.0
clock skew, sign-off (ps)   32.5             38.0
VSS drop                    2.25%            2.23%
power (mW)                  148.9            148.1
placed cells                115,865          115,940
overflow (tracks)           24               21
==========================  ===============  ===============

Its own clock report reads 38.9 ps of skew at SS and 32.0 at FF, and 8.1%
of its cells are SLVT. Its router figures were 11.4 ps of setup and 10.1 ps
of hold, so sign-off read 12 ps more setup margin than the router's timer
on this layout. Its mutants draw caught 29 of 30 and 18 of 20 in control, with coverage of
99.6% of lines and 99.2% of branches, as on the base.

The ECO revision moved the same 284 response port buffers as before, and
its repair added 191 cells (90 in S9), with none resized.

``runs/signoff.csv`` holds the four configurations' figures as
``--record`` wrote them in this run.
