R17: changes at the causes of the base's and the grade's overflow
=================================================================

Run S10 ended global routing 2 tracks over the adjusted capacity on the base
(``route_overflow``) and 2 on the 1.2 GHz grade (``route_overflow_1200``),
at the flow's placer seed. This record gives the changes built at the causes
that run S10's record names, and what each gave. None of them reached 0
tracks on the base with the grade at 1 or fewer, so none was kept, and the
flow is the one of run S10.

Every try started from run S10's synthesized netlists of the base and the
grade (commit 486075a, whose RTL and synthesis are those of commit 6365429)
in a scratch clone of commit 6365429 with its own build folder, and ran the
flow's stages from the floorplan through detailed routing at 8 threads and
the flow's seed 1, unless a row says otherwise. A figure is the number of
tracks by which gcell edges exceed the adjusted capacity after the route
stage's first global routing, read from its congestion report, before any
repair on the global routes (on the grade that repair added 1 track in run
S10, and the base needed none there); a row marked "after the repair" reads
the route stage's last global routing.

The two causes
--------------

The base's 2 tracks lie on two M2 gcell edges at x 186.4 um, y 194.9 and
196.1 um, over the top of bank 4's filter macro, whose top edge lies 0.09 um
under the core's north edge. Bank 4's line buffer and filter form a wall of
macros from the spine to the core's edge between the collector's registers
(x 153 to 173 um) and the response pin registers and output buffers under
the pins (x 188 to 240 um). Over the wall only M6 crosses east to west, and
over the filter's top only the die margin adds M2 and M4. Read from run
S10's routed layout, M6 across the middle of the filter carries 429 wires
from y 153 to 197 um and 328 over the line buffer below it, about 70% and
50% of its tracks beside the straps; the crowding is at the top, where both
ends of the response nets stand (12 to 16 wires a micron on M6 above
y 190 um, against about 14 tracks).

The grade's 2 tracks lie in the spine at the line buffers' pin edge of banks
1 and 4 (x 154.5 um), where the collector's merge gates stand and the west
banks' beats and bank 2's beat cross each other on their way to and from
them.

Placement and floorplan changes
-------------------------------

====  ==================================================  ==============================  ======================
Try   Change                                              Base                            Grade
====  ==================================================  ==============================  ======================
S10   none (run S10)                                      2, top of the filter            1 (2 after the repair)
A     bank 4's filter and waiter queue change places, so  5, spine at x 154.5 um          2, spine at x 154.5 um
      that the shorter waiter queue stands against the
      collector with an 8.5 um channel above it
B     a soft blockage at 40% density over the north-east  2, x 70.7 um y 45.6 um and the  6
      corner of bank 4's tile (x 147.4 to 187.06 um, y    filter's east edge at y 164.2
      188 to 195.21 um)                                   um
C     the collector's 585 registers held to its slot      over 80 gcell edges over, in    not built
      while the cells spread                              the west and middle tiles
D     the 280 response pin registers held to the slot's   10, bank 0's predictors         11
      north half (x 187.2 to 272 um, y 150 to 195.2 um)
E     the spine from x 148 to 187.06 um capped at 30%     2, bank 3's channel at x 66.7   1
      density while the cells spread (45% elsewhere)      um and the filter's top
F     the die 2.16 um taller at its north edge, a         8, bank 0's predictor slit and  2
      routing channel over the filters                    bank 1's channel
G     E and F                                             9                               2
H     the placer's routability aim at 0.9 of capacity in  1, the slit between bank 4's    2, spine at x 154.5 um
      place of 1.0 (the placer's own aim for a block      line buffer and filter          (2 after the repair)
      held to sign-off)
H2    H at placer seed 2                                  2                               not built
I     H and E                                             2, x 66.7 um and the filter's   1
                                                          top
J     H, with slits under 3 um closed to cells and to     3, bank 0's predictor edge and  not built
      routing below M5 as on the dense outline            the filter's top
K     A, E and H                                          6                               2
L     A and E                                             5                               2
M     A and H                                             3, spine at x 154.5 um          4
N     E with the stretch taken from the line buffers'     9                               7
      halo (x 148.792 to 187.056 um), and the response
      nets of R2 below
====  ==================================================  ==============================  ======================

Try N differs from try E by under a micron in the capped stretch and by
the route stage's net layers, and gave 9 and 7 tracks where E gave 2 and 1.

Route stage changes
-------------------

These changed only global routing, on run S10's clock-tree databases, so the
placement was run S10's. The global routing alone was run in the route
stage's session and settings; its result without a change equals run S10's
(2 and 1 tracks).

====  ==================================================  ==============================  ======================
Try   Change                                              Base                            Grade
====  ==================================================  ==============================  ======================
R1    up to 100 rounds of the global router's rip-up      2, 26 rounds as before          1
R2    nets of the response pin registers and of the       1, west strip at x 10.3 um y    3, spine at x 154.5 to
      output port buffers (1,527) kept to M5 to M7        163.6 um                        163.6 um
R3    the same nets kept to M4 to M7                      2                               4
R4    nets whose pins span over 60 um kept to M4 to M7    1, west strip                   2
R5    the same over 30, 80 and 100 um                     6, 1 (west strip) and 4         not run
R6    R2 with the five line buffers' read nets            3                               3
R7    slits under 3 um closed to routing below M5         5                               3
R8    global routing without slack weighting              1, top of the filter            4
R9    R2 on the placements of tries E and H               1 (x 66.7 um), 2                1 (after the repair,
                                                                                          on E)
R10   M2 at 0.15 in the die margin, which has no rails    8 and 2                         not run
      or pins, and cut back inside the core to 0.5 or to
      an equal share
====  ==================================================  ==============================  ======================

R2 takes the base's named overflow away without a placement change: the top
of the filter is then clear. The base's last track then stands in the west
strip, in a cluster of request-side logic at x 7 to 15 um, y 157 to 167 um,
on a gcell row that an M6 strap pair narrows. On the grade the same rule
raised the figure from 1 to 3.

Seed screen
-----------

Try H, the most general of the placement changes, was screened against the
flow as it stands over placer seeds 1 to 4, on the base only, at 4 threads
and the lowest priority while run S11 used the machine. At seed 1 the flow
gave the same figures at 4 threads as at 8 (2 tracks, +10.7 ps at global
routing).

==========  ======  ======  ======  ======
Flow        Seed 1  Seed 2  Seed 3  Seed 4
==========  ======  ======  ======  ======
as it is    2       3       8       8
try H       1       2       13      6
==========  ======  ======  ======  ======

What the tries show
-------------------

Every change moved between 1 and 10 tracks among about a dozen places: the
top of bank 4's filter, the slit between that filter and its line buffer,
the slit between bank 0's predictors and their edge at the line channel, the
spine at x 154.5 um, bank 3's channel over the spine and the west strip.
Changes at the base's cause (A, F, R2, R10) cleared the top of the filter
each time, and each time new overflow appeared at one of the other places.
A change of under a micron in a placement box (E against N) moved the
figures from 2 and 1 to 9 and 7. So at this RTL the base's figure at a given
seed follows where the placer happens to leave cells at those places rather
than the one wall, and no try reached 0 on the base. Over placer seeds 1 to
4 the flow as it stands gives the base 2 to 8 tracks, and try H 1 to 13. Tries E and I reached 1
on the grade before the repair, and R9 on try E's placement also after it,
each with the base at 1 or 2.

Not tried: fewer or narrower M6 straps over the macros (M6 is the only
east-west layer there, and a gcell row with a strap pair holds 4 of its 8
tracks over the filter), which would raise the supply drop of the base and
the grade, whose VSS drop is 2.51% and 2.88% against the 3% limit.
