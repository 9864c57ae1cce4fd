R5, R6: router markers at the macro pins
========================================

The first detailed route (R5) left 547 markers of the router's checker,
all at vias on the macros' 24 nm M4 signal pins next to the macros' own
supply pins, and all in the first tile column. A later floorplan that moved
the columns gave 1,930. The wiring showed that the clean columns had their
pin edge at one position against the M5 supply straps and tracks, and the
failing ones at another.

The floorplan script now places every mirrored macro so that its pin edge
sits at that position, keeps 0.48 um between stacked macros and 1 um
between tiles (abutting macros gave hidden M4 spacing markers). R6 routed
with no marker and no open, with setup +24.1 ps at SS and hold +4.1 ps at
FF on extracted wires.

The clock tree of R6 misses its targets on extracted wires, as measured by
``scripts/clock_report.tcl``:

==========  ================  ==============  ========  ============
Clock       Mean insertion    Max insertion   Skew      Target
==========  ================  ==============  ========  ============
core_clk    322.9 ps          421.6 ps        208.8 ps  380 ps, 60 ps
ctrl_clk    317 to 323 ps     323 ps          6 ps      450 ps, 60 ps
==========  ================  ==============  ========  ============

Most of the spread is the SRAM clock pins (199 to 393 ps) against the
registers (about 260 to 360 ps). After the tree 10,209 hold buffers went
in, most of them on scan connections between clock branches.
