R16: the 1.2 GHz grade's first layouts
======================================

The 1.2 GHz grade takes the base's RTL, floorplan, pins and flow to a core
clock of 833 ps with its own budgets (*Oarlock-SWP specification*, section
1.2 GHz grade). This record gives the first layouts at 833 ps, the worst
paths at SS classed by cause, the two changes that followed and what they
gave, and the placer seeds screened at the end. Every layout was built from
synthesis through detailed routing in a scratch folder of its own at 8
threads (the seed screens at 4 and 5), on the commit before 557d0d0 and then
on 557d0d0 itself. The figures are the router's: setup WNS at SS and hold WNS
at FF in ps, on estimated wires up to global routing and on extracted wires
after detailed routing.

The classes come from ``make path-classes``, which lists every setup
endpoint within 50 ps of the wall at SS and groups the paths by the unit and
register group of their endpoint and by a cause. A path whose hold buffers
add 50 ps or more is classed by them; then one that starts or ends at a port
is a port budget; then one that starts or ends at an SRAM pin; then one of 20
cells or more is logic depth; the rest are wire and drive.

First layout: the released netlist at 833 ps
--------------------------------------------

Run A placed the netlist that synthesis had mapped for 952 ps with the
grade's constraints. Placement ended at +0.3 ps, the tree stage at -28.0 ps
(TNS -1,035 ps) with 107 failing endpoints. Of the 1,132 paths within 50 ps
after the tree:

==========================  =====  =======  ===================================================
Cause                       Paths  Failing  Largest groups (endpoint, from)
==========================  =====  =======  ===================================================
logic depth                 479    59       release candidate head and tail from the line
                                            header pin registers (30 cells, -28.0 ps); waiter
                                            queue entries and count from the match table's age
                                            (20 to 21 cells); tag generation (25 cells)
wire and drive              431    42       match table tail-gate enables and waiter queue
                                            entries from the table's age (16 to 18 cells)
hold buffers on the path    153    4        line buffer address from the line header (53 ps of
                                            hold buffers); predictor write data (162 ps)
SRAM pin                    56     2        waiter queue register file, line buffer address
port budget                 13     0
==========================  =====  =======  ===================================================

318 of the 1,129 paths within 50 ps carried hold buffers, 624 cells and
23.4 ns of delay between them, and the tree stage held 5,199 hold buffers.

Synthesis at the grade's clock
------------------------------

Synthesis at 833 ps estimated the clock missed by 144 ps (74 ps at 952 ps, a
figure that the base's layout beat by about 100 ps), with 98,245 cells
against 97,743. Run B laid that netlist out with the released flow:

=========  =======  =======  ====  ========  =======
Stage      WNS      TNS      Hold  Overflow  Cells
=========  =======  =======  ====  ========  =======
placement  +14.4    0        5.4   n/a       111,066
tree       +10.0    0        10.1  n/a       116,793
global     +12.6    0        9.9   3         116,793
routing    +8.4     0        9.2   n/a       116,793
=========  =======  =======  ====  ========  =======

Mapping and sizing at the grade's clock thus close every logic-depth class
of run A, and no RTL change was made. After the tree, 278 paths were within
50 ps and none failed. 91 of them carried hold buffers (177 cells), and the
worst path was again a hold-buffer case: bank 4's filter index to the
predictor's index register, through two hold buffers on the register's
output net that also feeds the predictor's SRAM pins (101 ps of hold
buffers, +10.0 ps). The third worst ran from a predictor buffer register
through two hold buffers into the inverter that drives both the SRAM's write
data pin ``wd_in[48]`` and the logic of the path, which is the case of the
release's seven hold buffers.

Hold buffers on the segment of the hold endpoint
------------------------------------------------

The macros want 50 ps of hold at every input pin. Hold repair walks back
from the pin to the first driver whose setup slack allows the delay, and on
a net that also feeds logic that driver is the logic's, so the logic's path
carries the pin's buffers. Three ways of giving the pin a branch of its own
were built, each before hold repair at the tree stage:

====================================================  ==========  =========  ==========  =======
Candidate                                             Buffers     Tree WNS   Route WNS   Overflow
====================================================  ==========  =========  ==========  =======
B: released flow at 833 ps                            0           +10.0      +8.4        3
C: every SRAM input on a shared net, 1 um from pin    2,062       +9.7       +26.2       9
D: the same, placed by the buffer command             2,062       +7.7       +23.5       13
E: only where the driver is within 100 ps of the      126         +9.6       +8.6        1
   setup wall
====================================================  ==========  =========  ==========  =======

C and D gained 15 to 18 ps after routing but stacked a column of buffers
at each line buffer's pin edge: C's overflow lay in one column at x 148.2 um
over y 68.4 to 74.1 um, beside bank 1's line buffer, and D's at the same
place. E keeps the branch only where the shared driver is near the wall. It
took the hold buffers after the tree from 3,959 to 3,672, and the paths
within 50 ps that carry hold buffers from 91 of 278 (33%) to 102 of 661
(15%); the predictor write-data class of run B (51 paths with 60 ps of hold
buffers) is gone. The grade keeps E (``SRAM_PIN_BUFFERS = 1``, held to the
grade; the base and the ECO revision keep 0 and rebuild to run S6's figures
with it). Its routed layout at the flow's seed:

=========  =======  =======  ====  ========  =======
Stage      WNS      TNS      Hold  Overflow  Cells
=========  =======  =======  ====  ========  =======
placement  +14.4    0        5.4   n/a       111,066
tree       +9.6     0        10.0  n/a       116,664
global     +7.4     0        9.7   1         116,664
routing    +8.6     0        9.4   n/a       116,664
=========  =======  =======  ====  ========  =======

After routing, 0 router markers; setup +8.6 ps at SS and +204.9 ps at FF,
hold +21.6 ps at SS and +9.4 ps at FF. The paths left within 50 ps after the
tree are led by the line buffer's address from the line header (+9.6 ps, with
59 ps of the pin's own hold buffers), the release candidates from the line
header (27 to 28 cells, +10.9 ps), tag generation (24 cells, +17.9 ps) and the
predictor write data (21 cells, +18.9 ps).

Threshold voltage and clock
---------------------------

The clock report on the routed layout (extracted wires) gives SLVT 14.5% of
116,639 cells against 28%: the clock tree (1,922), the clock gates (718) and
the port buffers (918) are all SLVT, as in the base, and synthesis and repair
chose SLVT for 8,987 and 4,347 of their cells, against 4,004 and 2,143 in
the base (8.2% in all). core_clk reaches 325.2 ps at most and 308.2 ps on
average at SS, against 380 ps. Its skew is 55.4 ps at SS and 39.5 ps at FF,
against 60 ps; in the base it is 39.9 ps at SS. The earliest sinks are SRAM
clock pins (269.8 to 285 ps for 15 of the 30), while the earliest register is
at about 290 ps. No skew was given on purpose: the SRAM clock buffers are the
base's (one BUFx6f at each pin), and the tree builder, bounded at 40 ps on
placement estimates, balanced this placement differently. An early SRAM
clock shortens the paths into the SRAMs and lengthens hold margin at their
inputs; hold at FF is checked by sign-off.

Sign-off on this layout
-----------------------

A sign-off run of the grade's configuration on this layout (``-j 4``)
passed 26 checks with setup +16.8 ps at SS and hold +9.2 ps at FF. It failed
power and IR drop, because the workload ran at the bench's default period of
0.952 ns while the grade is signed off at 0.833 ns; the configuration now
passes the workload that period (``power.workload``). With it, power and IR
drop passed on the same layout: 170.5 mW on the workload, static drop 2.58%
on VDD and 2.87% on VSS (18.1 mV against 18.9 mV), both at bank 2's waiter
queue. The run also failed its record check, since runs/signoff.csv had no
row for the grade yet.

Global routing overflow
-----------------------

At the flow's seed the grade's global routing ends 1 track over the adjusted
capacity, on one M4 gcell edge at x 221.7 um, y 44.5 um. Bank 2's waiter
queue and line buffer stack there with a 0.48 um slit between them, at their
pin edge. In the routed layout 10 to 12 M4 wires and up to 14 M2 wires cross
each such slit, and the overflow of runs B to E sat at the slits' mouths or
at macro edges along the line channel. The router ends with GRT-9010: the
edge has free tracks and is over only the reserve.

Candidates that were built and not kept:

- Closing the 15 slits between stacked macros to routing below M5 (an
  obstruction on M1 to M4 in each) moved the overflow to M6 and M2 at the
  same macro edges. Seeds 1 to 6 ended 2, 2, 2, 3, 188 and 1 tracks over,
  against E's 1, 1, 6, 11, 224 and 6, and setup at seed 1 after routing was
  +7.9 ps.
- Global routing without slack weighting (``-critical_nets_percentage 0``)
  on E's tree stage ended at 1 track with setup at -69.2 ps after routing.

With E, placer seeds 2 to 6 (``PLACE_SEED``) give:

====  =========  =========  ========  ==========  ====
Seed  Place WNS  Tree WNS   Overflow  Route WNS   Hold
====  =========  =========  ========  ==========  ====
1     +14.4      +9.6       1         +8.6        9.4
2     -94.1      -16.2      1         +3.8        9.8
3     -37.2      -4.4       6         +7.4        10.2
4     -8.5       -33.5      11        +8.5        10.1
5     -13.0      -4.0       224       +7.7        9.8
6     +17.7      +2.5       6         +11.2       9.7
====  =========  =========  ========  ==========  ====

Setup after
routing is met at every seed, but at the tree stage it misses by up to
33.5 ps at other seeds, where the line header's paths to the line buffer
address and to the release's output data lead. The grade's overflow is
listed as ``route_overflow_1200`` in ``signoff/pending``; the route check
reads the grade's rows by that suffix, so the base's zero stays checked on
its own.

What was not run
----------------

- No RTL change was made, so no equivalence against release 1.1's RTL was
  needed; the grade's netlists are proved equal to the unchanged RTL.
- Hold buffers were counted after the tree on placement estimates, not on
  the routed layout.
- The classes of seeds 3, 5 and 6 were not read.
