R9: integrated layout and its sign-off run
==========================================

R9 is the flow from a clean build folder at commit ddcd227, with the RTL
at its freeze (commit 7c3427d), the clock tree of R7 and the grid and port
buffers of R8. The first attempt stopped in the clock-tree stage, because
restitching the scan chains tried to remove the scan ports' buffers, which
are kept through repair. The restitch now starts each chain behind its
scan_in buffer and ends it in front of its scan_out buffer.

=====================  ========  =====  =====  =========  ===  =========  =======
Stage                  WNS ps    TNS    Hold   Overflow   DRC  Area um2   Cells
=====================  ========  =====  =====  =========  ===  =========  =======
placement              -15.9     -32    +5.1   n/a        n/a  34,860     110,257
clock tree             +10.0     0      +10.0  n/a        n/a  35,532     114,264
global route           -14.3     -81    -12.7  3,371      n/a  35,532     114,264
global route, repair   +34.0     0      +10.1  2,749      n/a  35,694     115,776
detailed route         +32.5     0      +9.7   n/a        0    35,694     115,776
=====================  ========  =====  =====  =========  ===  =========  =======

The worst setup path at SS after routing runs inside bank 0's release
engine, from the staged slot register to the registered candidate head
(the round-robin pick made a cycle ahead since R3)::

  Startpoint: u_bank[0].u_tile.u_release.stage_slot[0]$_DFFE_PP_
  Endpoint: u_bank[0].u_tile.u_release.candidate_head[0]$_DFF_P_
                      302.6  302.6   clock network delay (propagated)
                            1146.6   data arrival time
                      263.2 1215.2   clock network delay (propagated)
                              32.5   slack (MET)

The project's own checks on this layout:

=========================  ===========================================
Check                      Result
=========================  ===========================================
route check                PASS: 0 markers, 0 unrouted, setup FF 232.7 ps and SS 32.5 ps, hold FF 9.7 ps and SS 27.3 ps
equivalence                PASS: 6_final.v equals the RTL
scan flush                 PASS: 23,360 flops in 32 chains of 730
clock report (SS, SPEF     PASS: core 286.9 to 321.5 ps, skew 34.5 ps;
of the sign-off run)       ctrl 295.5 to 300.5 ps; SLVT 8.5%
floorplan check            8 passed, 2 failed as listed (macro columns, utilization)
=========================  ===========================================

The full sign-off run on this layout (``full2``, commit 531474d, with
``--record``) ended in ``SIGNOFF PASS oarlock: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``. Some of its figures:

======================  ===================
Figure                  full2
======================  ===================
setup slack             +40.4 ps (func, SS)
hold slack              +9.6 ps (func, FF)
clock latency, skew     282.5 ps, 30.9 ps
port skew               14.9 ps
clock slew (TT)         38.6 ps
static drop             1.68% VDD, 1.96% VSS
power                   149.1 mW
placed cells            115,751
synthesized cells       97,718
router violations       0
======================  ===================

One mutant of the all-module draw still survives (a clock inverted at the
CLK pin of a release-context tail gate). Reading the RTL, its only reader
is the registered candidate, which never uses that slot in the cycle the
gate's register loads, so no port shows it; this was not proved.
