S5: release 1.1
===============

Run S5 is ``make signoff`` in a fresh clone of commit bb379aa with an empty
build folder, on 15 cores, in a folder beside the locked limits, followed by
``signoff run --release`` on both configurations on that build. The commit
changes no layout script, so the base is S4's: the router's stage figures
are S4's to the last digit, and the placed picture is the same file.
``make signoff`` started at 06:57 and ended at 08:31 with exit 0, 94
minutes; the base's sign-off run ended at 07:50. The two ``--release`` runs
followed on the same build, each with its own ``--out``. The base's
(``-j 2``, started at 07:59, beside the end of ``make signoff``) ended in
SIGNOFF PASS (below). The ECO revision's (``-j 3``, started at 08:31) was
still running at 10:02, in its last checks, when the machine was shut down;
its verdict, both release logs and the build were lost with the machine.
Run S6 (``s6_release.rst``) repeats the whole run at the same commit on a
new machine, both ``--release`` runs included.

The router's stage figures (``runs.txt`` of the build)::

   stage place wns 19.8 tns 0 hold 5.4 area 34835 cells 109733 routable 1
   stage cts wns 8.5 tns 0 hold 10.1 area 35733 cells 117043
   stage groute wns 6.9 tns 0 hold 10.0 area 35733 cells 117043 overflow 0
   stage route wns 10.3 tns 0 hold 9.4 area 35733 cells 117043 drc 0 check_drc 0 opens 0 antennas 0
   stage eco wns 16.2 tns 0 hold 9.4 area 35742 cells 117133 drc 0 check_drc 0 antennas 0 touched 374

Sign-off
--------

::

   SIGNOFF PASS oarlock: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oarlock_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oarlock: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)

=========================  ============================  ============================
Figure                     Base                          ECO revision
=========================  ============================  ============================
setup, func, SS            +24.4 ps                      +29.3 ps
hold, func, FF             +9.1 ps                       +9.1 ps
worst output, func, SS     +148.9 ps (scan_out[13])      +72.4 ps (rsp_data[232])
clock skew                 34.3 ps                       34.0 ps
port skew, core_clk        14.7 ps                       14.6 ps
static drop VDD / VSS      2.26% / 2.50%                 2.26% / 2.50%
power on the workload      148.9 mW                      149.0 mW
placed cells               117,018                       117,108
touched by the ECO         n/a                           374
router markers, DRC, LVS   0, pass, pass                 0, pass, pass
=========================  ============================  ============================

Every figure equals S4's, and ``runs/signoff.csv``, which both runs wrote
with ``--record``, is unchanged. The ECO's frozen check passed all its
items; the base again names its repair buffer rebuffer14393.

Clock figures on the routed layout
----------------------------------

The clock report now reads the routed layout with the SPEF that the views
extract, at SS and at FF. It takes the late arrival of the rising edge at
every register and SRAM clock pin, with the constraints' 5% derate::

   clock_report: 6_final.def at SS, parasitics extracted, oarlock_ss.spef
         core_clk: 23277 register and 30 macro clock pins, 1 loads on the port's net
         core_clk registers: 284.3 to 324.2 ps, mean 300.8
         core_clk macros: 290.0 to 315.2 ps, mean 304.3
   PASS  core_clk insertion: mean 300.8 ps, max 324.2 ps, target 380 ps
   PASS  core_clk skew: 39.9 ps over registers and macros (284.3 to 324.2), target 60 ps
   PASS  ctrl_clk insertion: mean 316.9 ps, max 317.9 ps, target 450 ps
   PASS  ctrl_clk skew: 2.3 ps over registers and macros (315.5 to 317.9), target 60 ps
   clock_report: 6_final.def at FF, parasitics extracted, oarlock_ff.spef
   PASS  core_clk skew: 34.2 ps over registers and macros (184.3 to 218.5), target 60 ps
   PASS  ctrl_clk skew: 2.7 ps over registers and macros (189.7 to 192.3), target 60 ps

=========================  ===================  ===================
Figure                     Base                 ECO revision
=========================  ===================  ===================
core_clk insertion, SS     324.2 max, 300.8     324.2 max, 300.9
                           mean                 mean
ctrl_clk insertion, SS     317.9 max, 316.9     317.9 max, 316.9
                           mean                 mean
core_clk skew, SS / FF     39.9 / 34.2 ps       39.3 / 34.0 ps
ctrl_clk skew, SS / FF     2.3 / 2.7 ps         2.3 / 2.7 ps
=========================  ===================  ===================

S4's report, on placement estimates with the clock wires as M5, gave core
insertion at most 361.8 ps (mean 338.1 ps): the estimate was 37.6 ps
pessimistic at the maximum. Every target is met on extracted wires, so the
tree was left as it is. The sign-off command's own mean arrival, midway
between early and late, is 278.7 ps for core_clk and 294.0 ps for ctrl_clk
at SS.

Hand-off SDC
------------

``make views`` now writes one hand-off SDC for each mode and corner, with
the port budgets counted from the register that the sign-off SDC's helper
chose in the same timer on the routed layout and its SPEF, and no file
sourced. A first version wrote one file a mode, with the register nearest
the mean at both corners (within 0.02 ps of both means). It missed by up to
8.9 ps (lin hold at SS), because a register with the same mean arrival can
have a different early and late arrival and shares a different part of the
tree with the port registers, and the timer's removal of clock
reconvergence pessimism follows that shared part. The check then failed, and
one file a corner followed. On both revisions every port group agrees to
the printed 0.01 ps in both modes at both corners::

   PASS  func SS vrd hold: sign-off SDC 76.52 ps, hand-off SDC 76.52 ps (+0.00)
   PASS  func FF axi hold: sign-off SDC 8.71 ps, hand-off SDC 8.71 ps (+0.00)
   handoff_sdc: func SS PASS
   ...
   handoff_sdc: shift FF PASS

``make views-selftest`` wrote a copy with the request budget at 343 ps and
the check failed on it, as it must::

   FAIL  func SS req setup: sign-off SDC 335.83 ps, hand-off SDC 325.83 ps (-10.00)
   handoff_sdc: func SS FAIL
   PASS the check fails on a changed budget

The sign-off command's own timer, with its own extraction, chose other
registers (for core_clk at SS ``u_bank[0].u_tile.u_table.g_address[12].stored[16]``
where the views' timer chose ``u_bank[3].u_tile.u_release.g_staged[0].stored[83]``).
Those registers, written into the hand-off SDC of the func mode and timed
in the views' session, moved the worst slack of a port group by up to
13.4 ps at SS (vrd hold, 76.5 to 89.9 ps, with 26.1 ps of clock
reconvergence credit in place of 11.9 ps) and 5.8 ps at FF (lin hold). All
stayed positive. The integration notes state this spread.

The revision's own port budgets
-------------------------------

The third attempt at the row eco_port_budgets moved the revision's budgets
(func; lin_* 0.476 ns and rsp_* 0.495 ns, input and output) into a file of
our own, ``signoff/oarlock_eco.budgets.toml``, and listed it first in
``signoff/oarlock_eco.toml``'s include, ahead of the locked limits. The
command took the order::

   $ signoff validate signoff/oarlock_eco.toml
   The keys, types and limits are valid. No check was run.

and the lock check of the ECO run passed with it (``PASS  lock  1 of 1
items passed``). Two runs of the ``sdc`` check alone, each with its own
``--out``, were then made on the working build of this commit's layout,
side by side:

- ``signoff run signoff/oarlock_eco.toml --only sdc`` with eco/func.sdc
  (476 and 495 ps): ``PASS  sdc  21 of 21 items passed, 2999 s``.
- The same configuration with the SDC copied at 0.450 and 0.480 ns:
  ``PASS  sdc  21 of 21 items passed, 3028 s``.

The second run must fail if the revision's entries bind, and it passed, so
the command still does not hold the revision to its own budgets. The row
stays in ``signoff/pending`` with this attempt and what the command
printed, and ``make check-budgets`` (476 and 495 ps on the revision's SDC)
stands in.

A third probe shows which budgets the check holds instead. With the SDC
copied at 370 and 390 ps, under the base's budgets, the same check failed::

   fail output_delay/func: lin_credit, lin_rx_up: [0, 0.37] ns against the mean clock arrival
   at SS (min at most 0, max at least 0.381); rsp_data[0], rsp_data[100], rsp_data[101] and
   279 more: [0, 0.39] ns ...

So the locked entries (0.381 and 0.400 ns) bind, wherever the configuration
lists its own. The first run of that probe was stopped by the kernel's
out-of-memory killer, while four sign-off sessions and a CI run shared the
machine, and it was run again beside run S5's build. The ECO sign-off run of the
working build was stopped the same way; run S5's own ECO sign-off run
stands in for it.

Power and area baseline
-----------------------

Power on the workload (test=workload, seed 1, func, SS) as the sign-off
command reports it for each revision:

=========================  ===========  ============
Part                       Base         ECO revision
=========================  ===========  ============
total                      148.94 mW    149.05 mW
internal                   101.79 mW    101.83 mW
switching                  12.30 mW     12.35 mW
leakage                    4.86 mW      4.86 mW
clock                      8.56 mW      8.56 mW
sequential                 12.13 mW     12.12 mW
combinational              9.83 mW      9.94 mW
macro                      118.42 mW    118.42 mW
=========================  ===========  ============

The clock, sequential, combinational and macro parts add up to the total.
Internal, switching and leakage add up to 118.94 mW, 30.00 mW less, which
matches the 25 SRAMs at the 1.2 mW each that the limits state. The SRAM figures rest
on typical-only views and that fixed figure, so power is an estimate.

Cells that the flow adds after synthesis, from ``make added-cells`` on the
base (the synthesized netlist against each stage's DEF):

.. table:: Cells by kind: in the synthesized netlist, added at each stage, and in the final layout

   ============================  =======  =========  ===  ======  =====  =====  ======  ============
   Kind                          netlist  floorplan  pdn   place    cts  route   final  final layout
   ============================  =======  =========  ===  ======  =====  =====  ======  ============
   synthesized logic              97,718          0    0       0      0      0       0        95,969
   SRAM macros                        25          0    0       0      0      0       0            25
   taps                                0      9,465    0       0      0      0       0         9,465
   port buffers                        0          0    0     915      0      0       0           915
   tie cells                           0          0    0     490      0      0       0           490
   scan lockup latches                 0          0    0       1      0      0       0             1
   repair buffers and inverters        0          0    0  11,382    581      0       0        10,857
   repair remapped logic               0          0    0     406    591      0       0           933
   hold buffers                        0          0    0       0  6,035      0       0         6,035
   SRAM clock buffers                  0          0    0       0     30      0       0            30
   clock tree buffers                  0          0    0       0  1,774      0       0         1,774
   ctrl_clk delay buffers              0          0    0       0     14      0       0            14
   fill                                0          0    0       0      0      0  50,968        50,968
   decap                               0          0    0       0      0      0  43,955        43,955
   total                          97,743      9,465    0  13,194  9,025      0  94,923       221,431
   ============================  =======  =========  ===  ======  =====  =====  ======  ============

.. table:: Cells removed, by the kind they had and by stage

   ============================  =========  ===  =====  =====  =====  =====
   Kind                          floorplan  pdn  place    cts  route  final
   ============================  =========  ===  =====  =====  =====  =====
   synthesized logic                     0    0  1,204    545      0      0
   repair buffers and inverters          0    0      0  1,106      0      0
   repair remapped logic                 0    0      0     64      0      0
   total                                 0    0  1,204  1,715      0      0
   ============================  =========  ===  =====  =====  =====  =====

.. table:: Cells that keep their name under another master, by stage

   ======================  =========  ===  ======  =====  =====  =====
   Change                  floorplan  pdn   place    cts  route  final
   ======================  =========  ===  ======  =====  =====  =====
   scan swaps                 23,360    0       0      0      0      0
   Vt swaps                        0    0  13,509  9,102      0      0
   resizes                         0    0   2,038  2,407      0      0
   resizes with a Vt swap          0    0     543  1,234      0      0
   ======================  =========  ===  ======  =====  =====  =====

The final layout has 221,431 placed cells with taps, fill and decap, and
117,043 without them, 25 SRAM macros among those. The sign-off command's
117,018 placed cells leave the macros out. The place stage's column holds
the port buffers, the tie cells, the scan lockup latch and the placer's
repairs; the cts column holds the clock tree, the hold repairs and the
repairs on global routes at the end of that stage, and the route stage adds
nothing.

The ECO revision adds 90 repair cells (47 buffers and 4 inverters named
rebuffer*, 39 load_slew buffers) and changes no master of a base cell. Of
the 10,857 repair buffers and inverters in the base, 10,680 are named
rebuffer*.

Hold buffers on the worst setup path
------------------------------------

The worst setup path after routing (+10.3 ps at SS) runs in bank 4's
predictor from ``buffer_data[0][47]`` to ``buffer_data[1][30]``. Between the
launching flop and the inverter ``_099972_`` it passes seven hold buffers,
230 ps at SS::

   100.21  399.36 v u_bank[4].u_tile.u_predictor.buffer_data[0][47]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    40.36  439.72 v hold19735/Y (BUFx2_ASAP7_75t_R)
   ...
    30.51  627.98 v hold24990/Y (BUFx2_ASAP7_75t_R)
    57.16  685.14 ^ _099972_/Y (INVx1_ASAP7_75t_R)

The inverter drives three loads: the write data pin ``wd_in[47]`` of the
predictor array's SRAM (``g_array[0].u_array.u_macro``) and two gates, one of
them the next gate of the long path. The buffers fix the hold path from the
flop through the inverter into that SRAM pin. The SRAM asks for 50 ps of hold
in its typical-only view, and its clock pin is reached about 40 ps after the
flop's (204.9 against 165.0 ps at FF), so without the chain the data
would arrive about 30 ps too early at FF. After routing the hold slack at
that pin is +57.2 ps at FF and +209.8 ps at SS, so the chain now gives about
45 ps more than hold needs at FF.

The buffers stand on the net from the flop's QN to the inverter, the one
segment that the SRAM pin shares with the two gates. That net has no other
data load (its second load is a scan input in bank 3), so a buffer there
delays every load of the inverter, the long path with it. A buffer between
the inverter and the SRAM pin alone would have left the gates untouched, but
it needs the inverter's loads split. The repair's log gives no reason for
the net that it chose and does not name the buffers. Their numbers suggest
that hold19735 to hold19738 came from the tree stage's hold repair on
placement estimates and hold22857, hold23695 and hold24990 from the repairs
on global routes at the end of that stage, each spending setup slack that
the long path still had on estimated wires. Nothing was changed for it in
this release.

What was not run
----------------

- The hand-off SDC check compares the hand-off SDC with the sign-off SDC in
  the views' timer and extraction. It does not compare with the sign-off
  command's own timing, whose reference registers differ (section Hand-off
  SDC); that spread was measured once, on the func mode, by the probe
  above.
- The timing models were not rewritten: they come from the functional SDC
  as before, and the hand-off SDC does not feed them.
- The hold chain on the worst setup path was read, not changed. Whether
  fewer buffers would hold at FF after routing was not tried.
- CI was run (``.ci/run`` in a fresh clone with an empty HOME) on commit
  61ee51a, before the ECO configuration and the added-cell step of
  ``make signoff`` changed; it passed in about 20 minutes.
