S4: clean sign-off of both revisions with run R15's flow
========================================================

Run S4 is ``make signoff`` in a fresh clone of commit 3a33268 with an empty
build folder, on 15 cores, in a folder beside the locked limits, so that the
lock check compared them. It synthesized the frozen RTL, built the base to
GDS with the flow of run R15, made the ECO revision from the base's routed
database, wrote the views of both, ran every check of our own on both
layouts, and then both sign-off runs with ``--record``. It started at 21:21
and the base's sign-off run ended at 22:21; the whole run ended at
22:57, 96 minutes after the start. The base reproduces R15's 4-thread screen of seed 1 at 8 threads:
0 tracks after global routing, no repair on the global routes, setup
+10.3 ps at SS and hold +9.4 ps at FF after routing, 0 markers. Placement
is S3's: the placed picture is the same file, byte for byte.

The router's stage figures (``runs.txt`` of the build)::

   stage place wns 19.8 tns 0 hold 5.4 area 34835 cells 109733 routable 1
   stage cts wns 8.5 tns 0 hold 10.1 area 35733 cells 117043
   stage groute wns 6.9 tns 0 hold 10.0 area 35733 cells 117043 overflow 0
   stage route wns 10.3 tns 0 hold 9.4 area 35733 cells 117043 drc 0 check_drc 0 opens 0 antennas 0
   stage eco wns 16.2 tns 0 hold 9.4 area 35742 cells 117133 drc 0 check_drc 0 antennas 0 touched 374

Sign-off
--------

::

   SIGNOFF PASS oarlock: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oarlock_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================  ============================  ============================
Figure                     Base                          ECO revision
=========================  ============================  ============================
setup, func, SS            +24.4 ps                      +29.3 ps
hold, func, FF             +9.1 ps                       +9.1 ps
worst output, func, SS     +148.9 ps (scan_out[13])      +72.4 ps (rsp_data[232])
clock skew                 34.3 ps                       34.0 ps
port skew, core_clk        14.7 ps                       14.6 ps
static drop VDD / VSS      2.26% / 2.50%                 2.26% / 2.50%
power on the workload      148.9 mW                      149.0 mW
placed cells               117,018                       117,108
die area                   54,132 um2                    54,132 um2
router markers, DRC, LVS   0, pass, pass                 0, pass, pass
=========================  ============================  ============================

Against S3, setup is 4.3 ps lower and hold 0.3 ps lower in the base; the
static drop is S3's, since the grid and the placement are unchanged.

Our own checks
--------------

On the base: floorplan check 11 passed; the clock report gives core_clk
insertion at most 361.8 ps (mean 338.1 ps, skew 39.8 ps over registers and
macros) and ctrl_clk at most 327.0 ps, SLVT 8.2% of 117,018 cells (6.6% in
S3, where the route stage's repair, which sized all cells together, changed
the threshold voltage of 17,777 cells; in S4 no repair ran on the route
stage's global routes, and which way S3's swaps went was not read); the port budgets hold (req 333, vrd 381, lin 381, rsp 400, axi
860 ps; on the ECO revision lin 476 and rsp 495 ps); the routed netlist
equals the RTL; scan flush through all 32 chains, the four-state run and
the route check pass, the route check with ``PASS  overflow 0 tracks over
the adjusted capacity at the end of global routing``, since
``signoff/pending`` no longer lists route_overflow. The same checks pass on
the ECO revision.

The ECO
-------

The ECO script touched 374 cells of the 2,500 allowed: 90 buffers added and
284 port buffers moved (283 named input* or output*, and rebuffer14393,
which this base names as S3's did and which the frozen check's exceptions
list), none resized. The router's figures for the rsp outputs went from
+21.4 ps in the base to -84.9 ps with the pins moved and +29.9 ps after the
repair.

What was not run
----------------

The release runs (``--release``) were not repeated on this build; release
1.0 stays the S1 build. The eco_port_budgets row of ``signoff/pending`` was
not tried again: the sign-off command is still version 1.6d, the version of
the last try.
