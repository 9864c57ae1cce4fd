R10 to R12: global routing overflow
===================================

Run R9 ended global routing 2,749 tracks over the adjusted capacity (3,371
before repair), although detailed routing then finished with no marker. The
congestion report puts the overflow almost entirely in horizontal gcell edges
of capacity 6, which is M6 alone, over the east 10 um of the line buffers and
waiter queues of banks 1 and 4, the middle tile column, rising toward their
pin edge, and in the spine above them::

     x (um)   0   20   40   60   80  100  120  140  160  180  200
   y  80      0    0    0   19  145   42  149    7  334  216    1
   y 100      0    0    5   12   87   37  124    9  155  225    0

Sorting the nets in the hot gcells by where their cells sit showed three
kinds: nets local to bank 1's channel, pushed over the buffer as detours;
nets between bank 1's pocket and its channel, which must cross the waiter
queue; and nets local to the spine at the mouth of the line channel. The
pocket of bank 1 held line pin registers and registers of every bank's
release engine that read them, because the south pins ran east of the line
channel under that tile's filter and pocket. Over a macro only M6 runs
east to west, so all of this met on one layer.

What was tried, in order, each from a new placement (runs in scratch folders
at 6 threads unless named)
-------------------------------------------------------------------------

=============================================  ==============  =============
Change                                         Overflow        Kept
=============================================  ==============  =============
R10: the placer reads the route adjustments    1,461 / 1,356   yes
and swells cells where routes crowd
(routability-driven placement)
R11: adjustment 0.15 on M5 to M7, which carry  203 / 199       yes
no pins (0.25 before)
M6 straps cut away over every macro            1,383 (1,350    no
(global route only, on R10's tree)             without)
line pins on M5 and M7 alternately, centred    2,818 / 2,761   no
line pins ending at the line channel's east    2,471 / 2,260   with the cap
side
spine density capped at 45% across the middle  86 / 108        yes
column while cells spread
whole spine capped at 45%                      163 / 312       no
middle spine cap and line pins at the channel  78 / 65         yes
as above, spine cap 35%                        170 / 163       no
as above with the five pockets capped at 20%   108 / 102       no
R12: the kept changes, 8 threads               147 / 130       final
=============================================  ==============  =============

The two figures are before and after repair on the global routes. Between
runs that differ only in thread count the figure moved by about 60 tracks
(65 at 6 threads, 130 at 8), so changes of that size were not taken as
gains.

Lowering the reserve on M5 to M7 follows the practice of withholding less on
upper layers, which carry no cell or macro pins, and it brought the largest
drop. The router's own estimate then reads 3.5% of the die above what
detailed routing can fill (0.1% at 0.25), and detailed routing still ended
with no marker in every run. The density cap in the middle spine and the
line pins moved west take the crowding out of the spine and bank 1's pocket.

Result
------

R12 ends global routing 130 tracks over (0 edges without free tracks),
detailed routing with 0 markers, setup +12.3 ps at SS and hold +9.3 ps at
FF. The remaining overflow sits over the east part of bank 1's line buffer
and waiter queue and in bank 1's pocket, where the traffic between the line
channel and bank 1's channel crosses the west column on M6. It stays listed
in signoff/pending as route_overflow. A full fix needs that traffic off M6:
the middle tile mirrored so its predictors face the line channel, or the
line channel moved, which changes the floorplan of the specification and
was not tried.
