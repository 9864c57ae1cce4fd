R14: the spine's density cap, and what the remaining overflow is
================================================================

Run R13 and sign-off run S2 ended global routing 33 tracks over the adjusted
capacity at the flow's placer seed. This record reads where that overflow
sits and why the router leaves it, compares the candidates tried against it,
and gives the one change that R14 keeps.

How the candidates were compared
--------------------------------

The flow at commit 6aacbdc was first rebuilt from an empty build folder on
this machine: seed 1 gave 43 tracks over after global routing and 33 after
the repair on the global routes, setup +18.5 ps, hold +10.5 ps and 0 router
markers, as in R13, and seeds 2 to 5 gave 44, 50, 35 and 382 tracks, as in
R13's table. Each candidate was then taken from that synthesized netlist
through the floorplan, placement, the clock tree, global routing with its
repair and detailed routing, at 4 threads in a scratch folder of its own,
with the placer seeds given. The figures are the overflow at the end of
global routing, after the repair where it ran.

===================================================  ====================================
Candidate (all on the R13 floorplan)                 Overflow at seeds 1, 2, 3, ...
===================================================  ====================================
R13 flow                                             33, 44, 50, 35, 382 (R13: 39, 46 at
                                                     seeds 6, 7)
M6 straps at half the density over the macros        61, 54, 40, 39
(8.64 um pitch there)
M6 straps over the macros at 21.6 um pitch           51, 48, 20, 32
M6 straps at 8.64 um pitch everywhere                38, 37, 42
placer aims at 90% of route capacity                 46, 66, 32
three passes padding the cells in and beside the     55, 95, 58, 43
crowded gcells, each followed by legalization and
an update of the routes
placer density 0.55                                  33, 44, 50, 35 (the placer raises any
                                                     figure below 0.64 to 0.64, so the
                                                     layout is the R13 one)
one site of padding each side in global placement    30, 74, 57, 25
**spine capped from the west strip (R14)**           **22, 41, 15, 76, 28, 20, 16, 29**
R14 with the M6 straps at 8.64 um pitch              20, 31, 18, 16, 11, 12, 7, 28
R14 with M6 at 8.64 um and M7 at 10.8 um             24, 27, 21 (one wire loop at seed 1)
R14 with macro edges moved onto gcell lines          32, 46, 23, 24
===================================================  ====================================

Where the overflow sits
-----------------------

Over the 18 runs of the table's first four rows (768 tracks in all), a third
(257) lay in the spine west of the line channel, above and below the west
column's logic channel, 103 at the channel side of bank 0's predictor column,
68 at the south edge between x 100 and 145 um, where the line pins and their
registers are, and 73 at the pin edges of the line buffers of banks 1, 2 and
4. In every run it is horizontal and one or two tracks an edge. Over a macro
only M6 runs east to west, at 7 tracks a gcell after the straps and the
0.15 reserve; a line buffer has 12 pins on each gcell row of its pin edge.

At x = 90 um, across bank 0's and bank 3's predictor columns, 1,772 routed
nets cross in the R13 layout, against about 2,900 tracks of adjusted capacity
there by a count of 7 tracks a gcell over the predictors and about 20 over
logic, most of it M6 over the predictors. Most of them join the west column's
logic to the line channel: the release engines' staging and output registers
of banks 0 and 3 sit on both sides of the predictor columns, next to the line
input and next to their line buffers.

Why the router leaves it
------------------------

The router ends its rounds of rip-up and reroute once every edge over the
adjusted capacity still has free tracks and a round gains little; more rounds
cannot be asked of it (the options tried are in ``tools/README.rst``). In
every run it stopped after 7 to 9 rounds. A full reroute of R13's routed
design, without its wires, ended 51 tracks over; with no reserve at all it
ended at 0. The remaining tracks are therefore the tail of the reroute rounds
in the crowded places above, not edges without tracks, and detailed routing
left no marker in any run.

Change kept in R14
------------------

The spine's density cap, which R12 set from the line channel to the
collector, now starts at the west strip. R12 had tried the whole spine at
one seed and kept the shorter cap (163 against 86 tracks); on the R13
floorplan, over eight seeds, the whole spine gives a median of 24.5 tracks
against 44, and the share of the overflow in the west spine falls from a
third to a ninth (27 of 247 tracks over the eight runs). The bank 0
predictor column's channel side is now the largest share (66).

Not kept
--------

- The M6 straps at 8.64 um pitch gave the lowest figures with the spine cap
  (median 17 over eight seeds), but the static drop on the full layout of
  seed 1 was 3.38% on VDD and 3.54% on VSS, over the 3% limit, at bank 2's
  waiter queue. With the M7 straps at 10.8 um to make up for it, the drop was
  2.83%, and the overflow at seeds 1 to 3 (24, 27, 21) was no better than
  the spine cap alone.
- The padding passes: each update of the routes after legalization raised
  the overflow (33, 44, 52, 55 at seed 1), because the update reroutes only
  the moved nets.
- Macro edges on gcell lines: a gcell that a macro covers in part counts as
  covered on M2 to M4, so the edges of the R0 predictors and of the mirrored
  filters and line buffers were moved by whole M5 pitches onto gcell lines.
  Worse at seeds 1 and 2.

Result
------

With the spine cap at the flow's seed 1, global routing ends 25 tracks over
before the repair and 22 after it, detailed routing leaves 0 markers, setup
is +16.1 ps at SS and hold +9.5 ps at FF (the 4-thread screen). Run S3
signed off both revisions on this flow. The overflow is not closed and stays
listed as route_overflow.
