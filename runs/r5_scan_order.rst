R4, R5: scan chain order
========================

The first five-bank placement (R4) met timing but had 147,082 cells, about
47,000 more than synthesis. The first global route showed 79% of the die
congested and 4.4 m of wire, and most of the extra cells were repair
inverters on scan connections.

The stitching script sorted flops by a key whose fields were in the wrong
order, so each chain ran by height across the whole die and every scan
connection was long. With the chains ordered along the rows (R5) the scan
wire fell to 1.47 m, the placed design to 109,450 cells, and the global
route had no overflow against the unadjusted capacity.

=========  ========  =========  ============
Run        Cells     Scan wire  Congestion
=========  ========  =========  ============
R4         147,082   4.4 m      79% of die
R5         109,450   1.47 m     none
=========  ========  =========  ============
