D1: the dense derivative's floorplan
====================================

The dense derivative puts the base revision on an outline at 70% starting
utilization (*Oarlock-SWP specification*, section Dense derivative). This
record gives the candidates that led to its floorplan, each judged through
the tree stage and global routing, what each changed at which cause, and the
figures. Every candidate was built from the base's synthesized netlist
through detailed routing, with the base's flow and settings, in a build
folder of its own. Single runs used 8 router threads, and the seed screens 4.
At seed 1 a 4-thread run and an 8-thread run gave the same figures to the last digit.
Timing is the router's, setup WNS at SS and hold WNS in ps, on estimated wires
up to global routing and on extracted wires after detailed routing. Overflow
is the number of tracks over the adjusted capacity at the end of global
routing.

Candidates
----------

====  =========================================  ======  ======  ========  ============  ======
Run   Change                                     Place   Tree    Overflow  Route         DRC
====  =========================================  ======  ======  ========  ============  ======
A     base tiles south, short tiles north,       +60.6   +22.9   27        +18.8 / 10.2  0
      2 um halos
B     line pins off bank 1's channel, bank 4     +20.1   +19.9   9         +19.1 / 9.7   24
      mirrored over bank 1, slits closed
B2    B, routing blockages short of the ends     +36.8   +15.8   15        +17.0 / 9.3   0
C     B2, collector held to its whole tile       +0.8    +17.7   331       -81.0 / -52.8  475
C2    B2, collector held to a band under its     +22.3   +21.6   2         +16.4 / 10.2  0
      pins in the north-east
C3    C2, waiter queues at the north edge        n/a     +11.3   36        +15.5 / 10.3  0
D     C2, collector band over bank 4's channel   n/a     n/a     32        +26.2 / 9.3   0
E     D, no cells in the spine between facing    +30.3   +12.8   10        +11.7 / 2.5   0
      macros
E2    E, collector band off the halos, M7 straps +33.4   +4.8    24        +8.7 / 10.4   0
      at 10.8 um
====  =========================================  ======  ======  ========  ============  ======

**A.** The south row keeps the base's tiles and the north row has two short
tiles (line buffer and waiter queue stacked, filter behind the predictors,
facing a pocket). The overflow sat in two places. One was bank 1's
predictor column (x 122 um), along its pin edge and in the 4.8 um corridor
under it. The line pins ran on east past that column, and their registers
reached the line channel through the corridor. The other was the spine at x
146, where the channels of banks 1 and 4 met only 1.3 um wide, because bank
4 was not mirrored.

**B.** The line pins now stand at 0.144 um and run west from the line
channel's east side, so none stands east of bank 1's predictors. Bank 4 is
mirrored, and its channel lies over bank 1's. Every gap under 3 um between
macros, or between a macro and the core's edge, is closed to cells and to
M1 to M4. The router then left 24 markers. Each stood at the end of a
closed slit, where a macro pin 24 nm from the corner came within spacing of
the routing blockage. B2 stops the blockage 0.2 um short of each end, and
the markers went to 0.

**C.** Reading B2's overflow nets showed bank 1's match table in bank 4's
channel, and the release registers of banks 2 and 4 in bank 1's channel. The
collector's own registers stood at (146, 139), about 100 um from the rsp pins:
the placer put them at the middle of the banks whose beats they take, and
they drew the release stages after them. C held the collector's cells to
its whole north-east tile. The placer keeps every other cell out of a
region, so the rest of the die went to 94% and the layout failed. C2 held them to
a band of 66 x 8.1 um under the pins. Seed 1 then ended at 2 tracks, but
the seeds did not hold: over seeds 1 to 6 the overflow was 2, 26, 186, 107, 90
and 8 tracks. The excess in seeds 3 to 5 lay around bank 4's waiter queue,
between the merge point and the north-east band, where every wire to the
band crossed that macro on M6. C3 moved the waiter queues to the north edge
and was worse (36 tracks at seed 1), so it was dropped.

**D.** The beats meet near the middle of the five line buffers' read pins,
around the channels of banks 1 and 4. So the collector band moved to the
north edge over bank 4's channel, with the rsp pins centred over it, and the
merged beat runs north through that channel. Seeds 1 to 6 gave 32, 20, 9, 19,
18 and 23 tracks, steady now, with most of the excess in the spine at x 140
to 155, where cells of banks 2 and 4 stood under bank 4's line buffer.

**E.** Where a south macro and a north macro face each other across the
7.56 um spine, the spine has no rows, since a cell there reaches other
logic only along the spine. Seeds 1 to 6 gave 10, 8, 15, 11, 9 and 27 tracks.

**E2.** The sign-off run on E (32 minutes, 27 checks passed) failed only the
static drop, 3.24% on VSS (20.4 mV at bank 1's waiter queue) and 2.67% on
VDD, and the record check, which has no row for the derivative yet:

::

   FAIL  ir           1 of 2 items passed, 1026 s
           fail drop/VSS: 3.2398 % (at most 3), 20.4 mV at u_bank[1].u_tile.u_waiters.u_regfile.u_macro (150.116, 27.12)
   SIGNOFF FAIL oarlock_dense (not signed off): 27 passed; failed: ir, record

The derivative has the base's cells and SRAMs on 89% of the area and 35
bumps against 44, with its southern VSS row 40.7 um from the core's edge.
E2 halves the M7 strap pitch to 10.8 um, so that an SRAM's current runs a
shorter way on the thin M6 straps, and narrows the collector band to stay
off the halos of bank 4's predictors and waiter queue, whose 68 pins it
covered. The drop is then 1.62% on VDD and 2.25% on VSS (``signoff run
--only ir`` on E2 at seed 1). Seeds 1 to 6 of E2 gave 24, 13, 10, 11, 9 and 9
tracks, with setup after the tree of +4.8, +21.2, +23.0, +18.0, +23.2 and
+18.0 ps, and 0 markers after detailed routing in each. E2 is the
derivative's floorplan and grid.

**F.** A last candidate turned bank 1's tile over, with its line buffer at
the south edge and its filter and waiter queue at the spine end, so that
bank 1's pocket opens onto the spine where the beats meet, and the keep-out
beside that waiter queue goes. It was built on a scratch copy of E2. Seeds 1
to 6 gave 13, 3, 13, 8, 8 and 16 tracks, with setup after the tree of +15.0,
+25.1, +20.7, +25.4, +28.6 and +20.6 ps and 0 markers after detailed
routing. The spine's hot spot went, and the excess moved to the gap between
bank 1's line buffer and waiter queue and to bank 1's pin edge. Its median
equals E2's (10.5 tracks), so it was not taken, although its worst seed and
its setup margin are better.

================  ==================  ==================================
Candidate         Seeds 1 to 6        Median
================  ==================  ==================================
C2                2, 26, 186, 107,    58
                  90, 8
D                 32, 20, 9, 19, 18,  19.5
                  23
E                 10, 8, 15, 11, 9,   10.5
                  27
E2                24, 13, 10, 11, 9,  10.5
                  9
F (not taken)     13, 3, 13, 8, 8,    10.5
                  16
================  ==================  ==================================

Detailed routing left 0 markers and 0 opens in every seed of C2, D, E and
E2, and route setup was +6.4 to +31.2 ps.

What limits it
--------------

At seed 1, E ends with 10 tracks on 10 gcell edges, and the router reports
that every one of them has free tracks (E2's 24 tracks at seed 1 lie in the
same places, 10 of them in the spine at x 140 to 150 um). Five are single tracks on M6 at
macro pin edges (x 75.2, 106.0, 146.5 and 213.2 um). There M6 is the only
east-west layer, and a gcell of 0.57 um holds 8 of its tracks after the
reserve. The other five lie in the spine at the north-west corner of bank 1's
line buffer (x 145 to 146.5 um, y 92 to 99 um), where the release stages and
merge gates of banks 1, 2 and 4 meet. That part of the spine carried 229 nets
at x 150. The same arrangement on larger outlines does not reach 0 either:

=============  ===============  ==============
Outline        Seeds            Overflow
=============  ===============  ==============
70%            1 to 6           10, 8, 15, 11, 9, 27
68%            1 to 3           5, 3, 4
66%            1 and 2          9, 11
64%            1 and 2          4, 8
62% (base)     1 to 6 (R15)     0, 6, 3, 9, 2, 3
=============  ===============  ==============

So no outline of this arrangement from 64 to 70% reached 0 at the seeds tried.
The densest outline measured at 0 tracks is the base's 62%, at its seed 1
alone. The miss is listed as ``route_overflow_dense`` in signoff/pending.
Raising the M6 supply over the macros would mean narrower or fewer M6 straps
there, which moves the static drop. That was not tried.

The SRAM clock plan
-------------------

The tree builder is left to balance the SRAMs' clock buffers with the
registers, and the tree stage then checks every SRAM clock pin against the
registers' mean arrival. A macro clocked more than 10 ps before that mean
would get delay cells ahead of its buffer. On E at seed 1, on placement
estimates, the registers' mean was 282.9 ps and the 30 SRAM clock pins lay at
280.7 to 299.6 ps, so the plan added no cell. On extracted wires
(``make check-clock``) the macros lie at 281.1 to 309.9 ps, against registers at 260.3 to 313.8 ps,
and core_clk skew is 53.5 ps at SS and 42.2 ps at FF, set by the registers.
On E2 at seed 1 the plan again added no cell, and on extracted wires core_clk
reaches 310.0 ps at most with 33.1 ps of skew at SS and 30.2 ps at FF.

The grade's listed overflow
---------------------------

The grade's row ``route_overflow_1200`` named bank 2's release output
registers, placed 50 to 90 um west of its line buffer, as a likely cause.
Reading run S8's grade database showed why. The placer sets the collector's
AND-OR trees near the middle of the five line buffers' read pins, in bank
1's channel at x about 142 um, and each bank's release output stage follows
them: at each output mux the one net from the bank's own line buffer is
outnumbered by nets shared with the other banks (the staged line beat,
which reaches the staged registers of all five banks, and the merge trees).
244 of bank 2's 256 output registers stand outside its tile in the grade,
and 250 in the base, which ends at 0 tracks by about two nets. The same
cause shows in the derivative (candidate C above). Timing-driven weights,
scan stitching and the clock gates were ruled out: a first spread with
neither weights nor stitching already puts the registers at x 145 um.

Three changes at that cause were built on the grade through global routing
(placement, tree and global routing only, 4 threads). Each cleared the slit
edge and moved more overflow elsewhere, so none was kept, and the grade is
unchanged:

=================================================  ======  ============  ==========
Change                                             Seed    Tree (ps)     Overflow
=================================================  ======  ============  ==========
none (reproduces run S8)                           1, 2,   +9.6, -16.2,  1, 1, 7
                                                   3       -4.4
weight 4 on each line buffer's read nets and on    1, 2,   -9.0, -22.3,  22, 41, 45
its output registers' inputs                       3       -11.3
that weight and the collector's cells in a band    1       -42.7         82
at the north edge
that weight and the collector's cells in a band    1       -23.4         418
along the spine
the weight on bank 2 alone                         1, 2    +5.8, -14.3   95, 13
=================================================  ======  ============  ==========

With each stage held at its own line buffer, banks 0 and 3 send their
buses out of clustered registers into the predictor gaps and the edge of
bank 1's channel. Moving the merge point east brings about 1,000 bus wires
past the line buffers of banks 1 and 4 through the spine. On the base's
floorplan the placer's own merge point routes best of those tried. In the
derivative the collector band over bank 4's channel (candidate D) is the
change at this cause that was kept.

What was not run
----------------

- No candidate changed the power grid, the placer's density or the routing
  reserves.
- The outlines at 64 to 68% were built to detailed routing only, without
  views, checks or sign-off, and their bump step stopped on the first bump
  lattice (fixed since).
- The larger outlines and the seed screens of C2, D and E used the base's
  M7 pitch, and those of C2 to E the wider collector band.
- The choice of E2 over E rests on the static drop. Their overflow over six
  seeds has the same median, and at the flow's seed E2 is worse (24 against
  10 tracks). The placer's seed was not changed for the derivative.
