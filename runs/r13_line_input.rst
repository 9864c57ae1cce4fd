R13: the floorplan around the line input
========================================

Run R12 ended global routing 130 tracks over the adjusted capacity. This
record follows that overflow to the floorplan around the line input and
gives the changes that R13 makes.

How the candidates were compared
--------------------------------

Each candidate was taken from the same synthesized netlist through the
floorplan, placement, the clock tree and global routing with its repair,
and stopped before detailed routing, at 3 threads in a scratch folder of its
own. At placer seed 1 the R12 flow gave 147 and 130 tracks there, the same
figures as at 8 threads in runs R12 and S1, so the screen reads the flow as
it runs. Earlier records compared single placements. Here each candidate
was placed with several seeds of the global placer (``-random_seed``), since
the first batch showed that one seed says little: the R12 flow itself gave
130, 137 and 1,778 tracks at seeds 1, 2 and 3. The figures are the overflow
after the repair on the global routes.

=====================================================  ===================================
Candidate (all on the fixed outline)                   Overflow at seeds 1, 2, 3, ...
=====================================================  ===================================
R12 flow                                               130, 137, 1,778
placer aims at 90% of route capacity                   83, 129, 2,101
pocket keep-out in all five pockets (4 um band)        78, 3,036, 671, 306
line channel 16 um, taken from the tiles               80, 2,349, 1,098
line channel 16 um and pocket keep-out                 435
bank 1 mirrored                                        110, 97, 69, 81, 881, 68
bank 1 mirrored, placer at 90%                         135, 135, 55, 80
bank 1 mirrored, M6 straps 0.16 um                     69, 77, 64, 93
bank 1 mirrored, line pins centred on the die          94, 110, 107, 98
banks 1 and 4 mirrored                                 42, 165, 68, 177
banks 1 and 4 mirrored, pocket keep-out                53, 162, 43, 32
the same, M6 straps 0.16 um                            44, 90, 50, 17, 1,141, 798
the same, halos with a 20% density cap, not cut rows   (seeds 2, 4) 23, 33; 1,369 cells,
                                                       flops among them, ended in halos
the same, a 40% density cap in the line channel        (seeds 2, 4) 183, 45
the same, three passes padding the cells in and        (seeds 2, 4) 62, 12
beside each gcell over capacity after the repair
the same, line pins off the predictor columns          32, 393, 151, 31, 31, 26, 34 (577 router
                                                       markers at bank 1's register file)
the same, register file on the strap phase (R13)       33, 44, 50, 35, 382, 39, 46
the same, predictors of each column split around       (pins off the predictors, register
the spare height                                       file on a track) 66, 1,260
bank 1 mirrored, M6 0.16 um, pins off the predictors   31, 86, 70
release registers held in their own tiles              no placement: the placer's regions
                                                       close their boxes to every other cell
=====================================================  ===================================

"The same" builds on the row above it; the halo, line channel and padding
rows each build on the M6 row, and are not part of R13. The runs stopped
after global routing, except seed 1 of the pins-off-the-predictors row and
the four positions of the register file named below, which were routed in
full for their router markers.

What the overflow is made of
----------------------------

In every candidate the overflow is horizontal. Over a macro only M6 runs east
to west, at 7 tracks a gcell after the straps and the 0.15 reserve, against
about 23 over logic. Three patterns came back across the seeds:

- Bank 1's filter pocket beside the line channel. Unmirrored, bank 1's
  filter stood against the line channel, and its pocket, walled by the
  filter and the waiter queue, held up to 1,100 cells, most of them release
  engine registers of all five banks. Their wires reached the line channel
  over the filter and bank 1's channel over the waiter queue, on M6 alone.
- Line buffer read data far from the release logic. The release engine's
  output register takes a line's first copy from the line path and the
  other copies from its line buffer. The placer put it between the line input,
  the collector and the buffer: for bank 4 in the spine under its line buffer,
  whose pins faced away from it; for banks 0 and 3 in the line channel. The
  buffer's read data then crossed the macros' corners on M6.
- Line pin registers under bank 0's predictor column. The line pins ran
  under the predictors, where the corridor at the south edge is 4.8 um tall.
  In the bad seeds (1,141 and 798 tracks) the pin registers filled that
  corridor and their wires crossed the predictors on M6 for the whole
  column height.

Changes kept in R13
-------------------

- The tiles of the column east of the line channel (banks 1 and 4) are
  mirrored as a whole. The line channel now runs between two predictor
  columns, each with a corridor at the south edge, and the logic channels of
  banks 1 and 4 meet across the spine with both line buffers facing them.
- A pocket keeps rows only in a 4 um band beside the filter's halo, for the
  filter's logic; the rest, beside the waiter queue, has no rows and a
  placement blockage.
- The line pins step over the predictor columns of the south row and go on
  east into bank 1's channel.
- The M6 straps are 0.16 um wide instead of 0.288 um, the narrowest width
  of the kit's M6 width grid above the minimum.
- The register file, which the mirrored tiles turn R0, stands on the strap
  phase that the mirrored macros use, with a strap pair starting 0.284 um
  inside its pin edge. On an M5 track, as the other R0 macros stand, the
  router left 577 markers on M4 at its pins, whose pitch is half that of the
  other macros; 8 nm east of a track (454) and on a track with a strap
  0.3 um inside (563) failed too, and 8 nm west of a track (0 markers, but
  62, 483 and 56 tracks at seeds 1 to 3) routed clean as well.

Over seeds 1 to 7 these take the median from 137 (seeds 1 to 3 of R12) to
44 tracks, and the worst from 1,778 to 382. The flow keeps placer seed 1.

What was not tried: a wider line channel in the mirrored floorplan (it
would take width from the strip or the free east strip, whose figures the
floorplan section fixes), a taller spine (the west column's height sets the
tiles'), and an adjustment below 0.15 over the macros.

Result
------

With the changes above at the flow's seed 1 and 8 threads (the same
figures as the 3-thread screen), global routing ends 43 tracks over before
and 33 after the repair on the global routes, detailed routing with 0
markers, setup +18.5 ps at SS and hold +10.5 ps at FF. Run S2 then signed
off both revisions on this floorplan. The 33 tracks lie at the pin edge of
bank 1's mirrored west column (x 153 um, over the macros), at the east edge
of bank 0's predictor column (x 96 um) and in the spine above that column
(x 81 um). The overflow is not closed and stays listed as route_overflow.

Beyond R13, three passes of cell padding in and beside the gcells over
capacity took seed 1 from 33 to 20 tracks and seed 2 from 44 to 37; the
padding could not reach the gcells over macros, and it was not kept.
