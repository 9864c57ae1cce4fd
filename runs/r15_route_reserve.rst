R15: the M6 routing reserve and the repair on global routes
============================================================

Run R14 and sign-off run S3 ended global routing 22 tracks over the adjusted
capacity at the flow's placer seed (25 after the first global route, 22
after the repair on the global routes). This record reads the two sources of
what was left, the M6 capacity over the macros and the repair that follows
global routing, and gives the three changes of commits d70956f and 9f38ce3.

How the candidates were compared
--------------------------------

As in R14: each candidate was taken from the synthesized netlist of the
flow through the floorplan, placement, the clock tree, global routing with
its repair where that ran, and detailed routing, at 4 threads in a scratch
folder of its own, at placer seeds 1 to 6. Single global routes on S3's
database (``5_cts.odb``) were used to read the router's behaviour. The
figures below are the overflow after the first global route, then after the
repair on the global routes ("-" where no repair was needed), then setup at
SS and hold at FF after routing on extracted wires; every run ended detailed
routing with 0 markers.

====================================================  ==========================================
Candidate                                             Seeds 1 to 6: overflow first / after repair
====================================================  ==========================================
R14 flow (from R14's table, after repair)             22, 41, 15, 76, 28, 20
router nets without slack weighting                   14 / 14 (setup -6.0 ps), seed 4: 67 / 60
M6 withholding 0.10, placer and router                4/4, 2/8, 1/1, 6/5, 1/3, 1/7
M5 to M7 withholding 0.10, placer and router          25/20, 13/4, 1/2, 11/-
router M6 0.10, placer 0.15                           0/5, 4/6, 0/7, 11/16, 1/- (hold -2.0 ps),
                                                      1/4
router M5 to M7 0.10, placer 0.15                     1/4, 5/10, 1/1
router M6 0.10, placer 0.15, setup repair held to     0/6, 4/8, 0/0, 11/15, 1/- (hold -2.0 ps),
the failing paths                                     1/1
the same, router M6 0.05                              0/6, 6/8, 0/0, 10/11, 1/- (hold -2.0 ps),
                                                      1/1
the same at M6 0.10, all nets routed again after      0/3, 4/8, 0/1, 11/16, 1/- (hold -2.0 ps),
the repair                                            1/2
R15: router M6 0.10, placer 0.15, setup repair        0/-, 6/-, 3/-, 9/-, 2/-, 3/-
held to the failing paths, and the repair on global
routes moved into the tree stage (kept)
====================================================  ==========================================

R15's figures after routing at seeds 1 to 6: setup +10.3, +18.2, +17.3,
+12.4, +24.6 and +8.8 ps at SS, hold +9.4, +8.4, +9.8, +9.5, +9.7 and
+8.1 ps at FF.

The M6 reserve
--------------

In S3's last global route the edges over the adjusted capacity were all
east-west, and 18 of the 25 had a capacity of 9 tracks or fewer, as where
M6 is the only such layer (7 tracks a gcell after the straps and the 0.15
reserve): over bank 0's predictor column and at its pin edge, at the pin
edge of bank 1's line buffer, at the east edges of bank 4's line buffer and
filter, and over bank 2's line buffer. A
global route of S3's database with M5 to M7 at 0.10 ended 1 track over,
against 25 at 0.15.

The reserve stands for the tracks that detailed routing loses to pin access
and via landings. M6 carries no pins. ``scripts/upper_layer_use.py`` read
S3's routed DEF (``--def 6_final.def`` with the four macro LEFs)::

   via landings without a wire of their own, per gcell and as a share of the tracks of a gcell:
     M5 over logic:   46237 landings, 0.418 a gcell, 3.52% of 11.9 tracks
     M6 over macro:     741 landings, 0.013 a gcell, 0.15% of 8.9 tracks
     M6 over logic:   16488 landings, 0.149 a gcell, 1.67% of 8.9 tracks
     M6 landings in one gcell: most 9, at the 99.9th percentile 4, at the 99th 2, in 8256 of 166426 gcells
   M6 wires across vertical gcell boundaries, against the free M6 tracks of the gcell row:
     over macro: 49326 boundaries with M6 wires, 296 filled to every free track, most wires on one 9
     over logic: 85439 boundaries with M6 wires, 127 filled to every free track, most wires on one 9

So on M6 the reserve of 0.15 stood for about nine times the share that
landings took over logic and a hundred times that over the macros, and
detailed routing filled every free M6 track at 423 gcell boundaries of S3
with no marker. M6 now withholds 0.10 in global routing. M5 (3.5% over
logic) and M7 keep 0.15, since lowering them as well gave no lower figures
(second and fourth rows). The placer keeps 0.15 on M6: with both at 0.10 the
figures were no better, and with the placer unchanged the placement of the
flow's seed is S3's.

What this leaves open: in 1% of the gcells landings took two or more of the
8.9 M6 tracks, so the reserve is no bound for every gcell; detailed routing
is the judge there, and it left no marker in any run of the table.

The repair on the global routes
-------------------------------

With the M6 reserve at 0.10 the first global route of seeds 1 and 3 ended
at 0, and the repair that followed took them back to 5 and 7. At seed 1 the
route stage's log shows why: four ends failed setup on the global routes,
and the repair, which before detailed routing sizes all cells together,
resized 23,276 cells (17,203 of them to another threshold voltage) and
rebuilt 310 cones; hold repair then found 499 ends under the 10 ps margin
and put 2,066 hold buffers in. The incremental update of the routes left
577 tracks over and ended its rounds at 5. Holding the setup repair to the
failing paths' cells (``tools/flow.mk``; 35 resized) did not change the
hold repair: it found 503 ends and put 2,159 buffers in, since the tree
stage had padded hold on placement estimates, and the update ended at 6.
Routing every net again after the repair left 1 to 16 tracks.

The tree stage now ends with a global route, a setup repair held to the
failing paths and a hold repair on those routes, and legalization; those
routes are not kept. The route stage then routes every net of a netlist
that already has its buffers, with all of the router's rounds. At the
flow's seed its first global route ended at 0 tracks with no miss on the
global routes, so no repair ran there. At seed 5, where the earlier
candidates had skipped the repair and ended hold at -2.0 ps, hold is now
+9.7 ps.

Result
------

At the flow's seed global routing ends with 0 tracks over the adjusted
capacity, before detailed routing, and detailed routing leaves 0 markers.
At seeds 2 to 6 the figure is 6, 3, 9, 2 and 3 tracks: the flow's placement
is not the only one that routes clean, but not every seed does. Run S4
signed off both revisions on this flow (``runs/s4_signoff.rst``).
