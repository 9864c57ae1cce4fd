R18: relief of the overflow left after global routing
=====================================================

Run R17 found that the base's 2 tracks and the grade's 2 tracks at the
flow's placer seed move among about a dozen tight places whenever the
placement changes, so that no placement or floorplan change reached 0 tracks
on the base with the grade at 1 or fewer. This run works on the global
routes instead, at the edges that the congestion report names, with the
placement left as it is: the nets over each overflowed gcell edge are routed
again inside an incremental session of the global router, so that only they
and the nets around them move.

Every try below was a global routing session on run S11's clock-tree
databases (commit 3d202d9; the layouts equal run S10's), in the route
stage's settings and layer adjustments, at 8 threads, with the route stage's
repair on the global routes where the grade's slack called for it. A figure
is the number of tracks over the adjusted capacity after the step named.
The step before any try gives the figures of runs S10 and S11: base 2 tracks
(two M2 edges over the top of bank 4's filter, in the die margin), grade 1
track before the repair and 2 after it, dense derivative 20 before the repair
and 21 after it.

What an incremental session reroutes
------------------------------------

=====  ====================================================  ==================  =====================
Try    Inside ``-start_incremental`` ... ``-end_incremental``  Base                Grade, after repair
=====  ====================================================  ==================  =====================
I1     each net of an overflowed edge disconnected from its   2, routes as         1 before the repair
       driver and connected again                             before               (routes as before)
I2     each cell of those nets moved by one site and back     2, routes as         1 before the repair
                                                              before
I3     those nets given the layers M4 to M7                   0 (GRT-0752: 42      2; a second and third
                                                              nets rerouted)       round 4 and 10
I4     as I3, then M5 to M7 in later rounds                   0                    2, then 5 and 2
I5     no edit (the session opened and closed)                2                    1 (GRT-0752: 0 nets,
                                                                                   three passes around
                                                                                   the congestion)
I6     the repair's own session given
       ``-congestion_iterations 50``                          n/a                  2, still three passes
=====  ====================================================  ==================  =====================

A layer change marks a net for the reroute; a reconnection or a move and
back does not (a reconnection left the routes as they were on run R13's
database too, as the router's notes in the tools folder say). I1 and I2 ran
without the grade's repair. With no edit, the router still
reroutes the nets around the overflow in up to three passes (I5).

The router's ``begin_trial`` and ``end_trial -undo`` were tried to keep a
round only where it lowered the figure. After an undo the next round gave
other figures than it gave as a first round (the base's I3 after an undone
I5: 17 tracks instead of 0; the grade's I5 after an undone I3: 2 instead of
1), so an undo does not bring back the router's state for the next
incremental route, and trials were not used.

Which nets to lift
------------------

I3 lifts every net of an overflowed edge. On the base these all only pass
the edge (no cell stands in the die margin over the filter), and lifting
them cleared it. On the grade the edges lie in the spine among the
collector's merge gates, where most nets have a pin beside the edge, and
lifting those too raised the figure. The relief that was kept therefore
lifts, in its first round, only the nets that have no pin within one gcell
of the overflowed gcell, and in later rounds opens a session with no edit,
for at most four rounds, stopping at 0 or when a round after the first gains
nothing:

==========  ============  ==============  ================================  ======================
Layout      First route   After repair    Round 1 (nets lifted)             Rounds 2 and 3
==========  ============  ==============  ================================  ======================
base        2             no repair       0 (42)                            none
grade       1             2               2 (27)                            1, 1
dense       20            21              19 (185)                          19
==========  ============  ==============  ================================  ======================

The grade's last track lies on one gcell edge in the spine at x 154.5 um,
y 96.3 um, by the line buffers' pin edge of banks 1 and 4, where run R17
placed its cause. Worst setup slack on the global routes stayed at +10.7 ps on
the base and -3.1 ps on the grade after its repair, and went from +12.3 to
+12.7 ps on the dense derivative.

A finding on the router's report
--------------------------------

An incremental route that ends without overflow stores no congestion
markers and writes the earlier route's markers to the report file that it is
given (GRT-1279). Read as it stands, the report of such a route gives the
earlier figure. The route stage now clears the markers and the report before
each incremental route, and prints each step's figure, which the route check
compares with the router's own count of that route.

The flow that was kept
----------------------

The relief is a route stage hook in the tools folder, run by
``flow/route.tcl`` after global routing and its repair when any edge is over
(commits 3004df9 and 2b8af73). It changes no placement and no other stage.
The full flow at commit 2b8af73 (run S12) gave the same figures as the
sessions above: see ``s12_signoff.rst``.
