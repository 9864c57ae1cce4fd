S3: clean sign-off of both revisions with the spine cap of run R14
==================================================================

Run S3 is ``make signoff`` in a fresh clone of commit 7ff560b with an empty
build folder, on 15 cores, in a folder beside the locked limits, so that the
lock check compared them. It synthesized the frozen RTL, built the base to
GDS with the flow of run R14, made the ECO revision from the base's routed
database, wrote the views of both, ran every check of our own on both
layouts, and then both sign-off runs with ``--record``. The base's run took
42 minutes from the clone. The base's figures reproduce R14's 4-thread
screen exactly at 8 threads (groute 25 and 22 tracks, setup +16.1 ps, hold
+9.5 ps, 0 markers).

The ECO revision's first sign-off run failed one item of its frozen check:
``placement: 1 changes: rebuffer14393 (was 140.778 194.94 MY, is 271.404
129.6 MY)``. In this base the repair on the global routes had put
rebuffer14393 between rsp_credit and its input buffer, so it was the port's
only load, and the ECO script moved it to the east edge with the pin as it
moves every rsp port's buffer; it was the only moved cell not named input*
or output*. Commit 18c14bc adds it to the frozen check's exceptions with
that reason, and changes nothing else that the build reads. That run was
stopped, and the ECO revision's sign-off run with ``--record`` was run again
in the same clone at commit 18c14bc, on the same build.

Sign-off
--------

::

   SIGNOFF PASS oarlock: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oarlock_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================  ============================  ============================
Figure                     Base                          ECO revision
=========================  ============================  ============================
setup, func, SS            +28.7 ps                      +28.6 ps
hold, func, FF             +9.4 ps                       +9.4 ps
worst output, func, SS     +125.8 ps (scan_out[28])      +68.5 ps (rsp_data[45])
clock skew                 29.1 ps                       28.9 ps
port skew, core_clk        12.8 ps                       12.7 ps
static drop VDD / VSS      2.26% / 2.50%                 2.26% / 2.50%
power on the workload      148.7 mW                      148.9 mW
placed cells               117,004                       117,137
die area                   54,132 um2                    54,132 um2
router markers, DRC, LVS   0, pass, pass                 0, pass, pass
=========================  ============================  ============================

The static drop equals S2's: R14 changes placement, not the grid.

Our own checks
--------------

On the base: floorplan check 11 passed; the clock report gives core_clk
insertion at most 361.8 ps (mean 338.1 ps, skew 39.8 ps over registers and
macros) and ctrl_clk at most 327.0 ps, SLVT 6.6% of 117,137 cells; the port
budgets hold (req 333, vrd 381, lin 381, rsp 400, axi 860 ps; on the ECO
revision lin 476 and rsp 495 ps); the routed
netlist equals the RTL; scan flush, four-state run and the route check pass,
the route check with ``OPEN overflow 22 tracks over the adjusted capacity at
the end of global routing (listed as route_overflow)``. The same checks pass
on the ECO revision.

The ECO
-------

The ECO script touched 417 cells of the 2,500 allowed: 133 buffers added and
284 port buffers moved (283 named input* or output*, and rebuffer14393),
none resized. The east pins run from y 122.75 to 184.76 um. The router's
figures for the rsp outputs went from +29.7 ps in the base to -69.4 ps with
the pins moved and +31.1 ps after the repair.

What was not run
----------------

The release runs (``--release``) were not repeated on this build, for lack
of time in the session; release 1.0 stays the S1 build. The repeated ECO
sign-off run took 40 minutes. The eco_port_budgets row of
``signoff/pending`` was not tried again: the sign-off command is still
version 1.6d, the version of the last try.
