Runs
====

Each row is one run of the flow or of sign-off that decided something.
Timing is at SS for setup and the worse of SS and FF for hold, in ps, from
the router's timer with estimated wires up to the clock tree and extracted
wires after routing. Overflow is the number of tracks by which gcell edges
exceed the adjusted capacity at the end of global routing. Cells are placed instances without fill and taps,
or mapped cells at synthesis. Area includes the macros in every row.
The records below give the cause and the fix for the runs that changed the design or the flow.

====  ==========================  =============  ========  =======  ======  ========  ====  =========  =======
Run   Change                      Stage          WNS       TNS      Hold    Overflow  DRC   Area um2   Cells
====  ==========================  =============  ========  =======  ======  ========  ====  =========  =======
R1    first synthesis, 8 banks    synthesis      n/a       n/a      n/a     n/a       n/a   50,325     156,235
R2    first synthesis, 5 banks    synthesis      n/a       n/a      n/a     n/a       n/a   31,794     100,106
R3    8 banks, first placement    placement      -103.1    -447     -8.9    n/a       n/a   57,684     214,029
R4    5 banks, chains by height   placement      +28.7     0        -7.8    n/a       n/a   37,242     147,082
R5    5 banks, chains by row      placement      +26.8     0        -8.3    n/a       n/a   34,788     109,450
R5    (continued)                 routing        +27.4     0        +4.7    2,389     547   36,332     124,852
R6    macro pin edges on straps   routing        +24.1     0        +4.1    6,289     0     36,752     130,227
R7    SRAM clock buffers          routing        +42.1     0        +10.0   6,699     0     35,807     117,196
R8    top mesh and port buffers   routing        +2.3      0        +7.4    6,687     0     36,538     128,086
R9    integrated, commit ddcd227  placement      -15.9     -32      +5.1    n/a       n/a   34,860     110,257
R9    (continued)                 routing        +32.5     0        +9.7    2,749     0     35,694     115,776
R10   fixed outline, routability  routing        +6.8      0        +9.5    1,356     0     35,763     117,237
R11   R10, upper layers 0.15      routing        +27.5     0        +10.5   199       0     35,728     116,564
R12   R11, spine cap, line pins   routing        +12.3     0        +9.3    130       0     35,770     117,263
S1    clean make signoff, base    sign-off       +18.7     0        +6.0    130       0     35,770     117,238
S1    ECO revision from S1 base   sign-off       +25.6     0        +5.2    n/a       0     35,790     117,430
R13   mirrored middle column      routing        +18.5     0        +10.5   33        0     35,722     116,488
S2    clean make signoff, base    sign-off       +22.2     0        +10.5   33        0     35,722     116,463
S2    ECO revision from S2 base   sign-off       +22.2     0        +10.5   n/a       0     35,738     116,614
R14   spine cap from west strip   routing        +16.1     0        +9.5    22        0     35,785     117,029
S3    clean make signoff, base    sign-off       +28.7     0        +9.4    22        0     35,785     117,004
S3    ECO revision from S3 base   sign-off       +28.6     0        +9.4    n/a       0     35,798     117,137
R15   M6 reserve, tree repair     routing        +10.3     0        +9.4    0         0     35,733     117,043
S4    clean make signoff, base    sign-off       +24.4     0        +9.1    0         0     35,733     117,018
S4    ECO revision from S4 base   sign-off       +29.3     0        +9.1    n/a       0     35,742     117,108
S5    release 1.1, base           sign-off       +24.4     0        +9.1    0         0     35,733     117,018
S5    release 1.1, ECO revision   sign-off       +29.3     0        +9.1    n/a       0     35,742     117,108
S6    release 1.1 rebuilt, base   sign-off       +24.4     0        +9.1    0         0     35,733     117,018
S6    release 1.1 rebuilt, ECO    sign-off       +29.3     0        +9.1    n/a       0     35,742     117,108
R16   grade, 952 ps netlist       tree stage     -28.0     -1,035   +10.0   n/a       n/a   35,880     118,669
R16   grade, synthesis at 833 ps  routing        +8.4      0        +9.2    3         0     35,739     116,793
R16   grade, SRAM input buffers   routing        +8.6      0        +9.4    1         0     35,695     116,664
S7    release 1.2, base           sign-off       +24.4     0        +9.1    0         0     35,733     117,018
S7    release 1.2, ECO revision   sign-off       +29.3     0        +9.1    n/a       0     35,742     117,108
S7    release 1.2, 1.2 GHz grade  sign-off       +16.8     0        +9.2    1         0     35,695     116,639
T1    tests for control mutants   mutants check  n/a       n/a      n/a     n/a       n/a   n/a        n/a
T2    AXI under back-pressure     bench          n/a       n/a      n/a     n/a       n/a   n/a        n/a
S8    release 1.2, base           sign-off       +24.4     0        +9.1    0         0     35,733     117,018
S8    release 1.2, ECO revision   sign-off       +29.3     0        +9.1    n/a       0     35,742     117,108
S8    release 1.2, 1.2 GHz grade  sign-off       +16.8     0        +9.2    1         0     35,695     116,639
D1    dense, first arrangement    routing        +18.8     0        +10.2   27        0     35,702     116,218
D1    dense, collector over bank  routing        +26.2     0        +9.3    32        0     35,552     114,650
      4's channel
D1    dense, spine keep-outs      sign-off       +23.8     0        +6.2    10        0     35,585     115,299
D1    dense, M7 at 10.8 um        routing        +8.7      0        +10.4   24        0     35,680     115,890
S9    4 configurations, base      sign-off       +24.4     0        +9.1    0         0     35,733     117,018
S9    ECO revision                sign-off       +29.3     0        +9.1    n/a       0     35,742     117,108
S9    1.2 GHz grade               sign-off       +16.8     0        +9.2    1         0     35,695     116,639
S9    dense derivative            sign-off       +25.1     0        +9.7    24        0     35,680     115,865
T3    lines cut between beats     bench          n/a       n/a      n/a     n/a       n/a   n/a        n/a
S10   cut-line RTL, base          sign-off       +24.3     0        +8.7    2         0     35,744     117,288
S10   ECO revision                sign-off       +25.5     0        +8.7    n/a       0     35,763     117,479
S10   1.2 GHz grade               sign-off       +8.8      0        +4.1    2         0     35,766     117,601
S10   dense derivative            sign-off       +23.3     0        +10.0   21        0     35,615     115,940
R17   tries at overflow causes    global route   n/a       n/a      n/a     1 to 80+  n/a   n/a        n/a
S11   one make signoff, base      sign-off       +24.3     0        +8.7    2         0     35,744     117,288
S11   ECO revision                sign-off       +25.5     0        +8.7    n/a       0     35,763     117,479
S11   1.2 GHz grade               sign-off       +8.8      0        +4.1    2         0     35,766     117,601
S11   dense derivative            sign-off       +23.3     0        +10.0   21        0     35,615     115,940
R18   relief of last overflow     global route   n/a       n/a      n/a     0, 1, 19  n/a   n/a        n/a
S12   route relief, base          sign-off       +25.0     0        +8.8    0         0     35,744     117,288
S12   ECO revision                sign-off       +25.7     0        +8.7    n/a       0     35,762     117,468
S12   1.2 GHz grade               sign-off       +8.5      0        +4.7    1         0     35,766     117,601
S12   dense derivative            sign-off       +24.4     0        +9.8    19        0     35,615     115,940
====  ==========================  =============  ========  =======  ======  ========  ====  =========  =======

Records
-------

- ``r1_bank_count.rst``: why BANKS is 5.
- ``r3_first_placement.rst``: the bank's deep paths and their RTL fixes.
- ``r5_scan_order.rst``: scan chains ordered by height across the die.
- ``r6_macro_pins.rst``: router markers at the macros' pin vias, and the
  routed clock tree against its targets.
- ``r7_clock_tree.rst``: SRAM clock pins and clock gates in the tree.
- ``r8_power_grid.rst``: static drop and port buffers.
- ``r9_integrated.rst``: the integrated layout and its sign-off run.
- ``r12_global_route.rst``: global routing overflow at the middle tile
  column, and what took it from 2,749 to 130 tracks.
- ``s1_signoff.rst``: the clean rebuild and sign-off of both revisions at
  commit a22fbbd, and the ECO's touched cells and port paths.
- ``r13_line_input.rst``: the floorplan around the line input, compared
  over several placer seeds, which took the overflow from 130 to 33 tracks.
- ``s2_signoff.rst``: the clean rebuild and sign-off of both revisions at
  commit 56982dc, on the R13 floorplan.
- ``r14_spine_cap.rst``: where the remaining overflow sits and why the
  router leaves it, the candidates compared over placer seeds, and the
  spine's density cap that took the flow's seed from 33 to 22 tracks.
- ``s3_signoff.rst``: the clean rebuild and sign-off of both revisions with
  run R14's spine cap, base at commit 7ff560b and the ECO configuration at
  18c14bc.
- ``r15_route_reserve.rst``: the M6 routing reserve read from the via
  landings of S3's routed layout, the repair on global routes moved into the
  tree stage and held to the failing paths, and the candidates compared over
  placer seeds; global routing at the flow's seed ends with no overflow.
- ``s4_signoff.rst``: the clean rebuild and sign-off of both revisions with
  run R15's flow at commit 3a33268, global routing ending with no overflow.
- ``s5_release.rst``: release 1.1 at commit bb379aa, clean rebuild and
  ``--release`` runs of both revisions; clock figures on extracted wires, the
  hand-off SDC and its check, the third attempt at the revision's own port
  budgets, and the power and added-cell baseline.
- ``s6_release.rst``: release 1.1 at commit bb379aa rebuilt on a new machine,
  with both ``--release`` runs, and the fourth attempt at the revision's own
  port budgets.
- ``r16_speed_grade.rst``: the 1.2 GHz grade's first layouts, its worst
  paths at SS classed by cause, synthesis at the grade's clock, the SRAM
  input buffers that keep hold delay off the logic's paths, the placer seeds
  screened and the grade's power and IR figures.
- ``t1_control_mutants.rst``: the three survivors in control logic of runs
  S5 and S6, the bench top that holds the locked bench with port checks and
  directed cases beside it, the credit stall that catches one survivor, and
  why the other two show nothing at the ports within the interface.
- ``t2_axi_overlap.rst``: a bench top of its own that drives the AXI port
  with addresses offered while responses wait, and the faulty copies it
  fails on.
- ``s7_release.rst``: release 1.2's first build at commit 9a6a7ad, the
  clean rebuild of the base, the ECO revision and the 1.2 GHz grade with the
  ``--release`` runs of all three, and the base's sign-off run that the
  out-of-memory killer ended.
- ``s8_release.rst``: release 1.2 at commit 8eb8c1b, one clean ``make
  signoff`` of all three configurations alone on the machine, exit 0, and
  the ``--release`` runs of all three on that build.
- ``d1_dense_derivative.rst``: the dense derivative's floorplan candidates
  judged at global routing and over placer seeds, its first sign-off run and
  the static drop that set its M7 pitch, the larger outlines measured, and
  the grade's overflow read again at its cause.
- ``s9_signoff.rst``: one clean ``make signoff`` of the base, the ECO
  revision, the 1.2 GHz grade and the dense derivative at commit ba53cc3,
  the derivative's area against the base's, and its release runs.
- ``t3_cut_line.rst``: a line cut between its beats by the line sender's
  reset, the mend that makes a line act only once its beat 1 is taken, and
  its test in the release run.
- ``s10_signoff.rst``: the four configurations rebuilt from the mended RTL at
  commit 486075a, their sign-off runs, two of them by hand beside the others
  and the derivative's alone after the out-of-memory killer ended it twice.
- ``r17_route_overflow.rst``: changes at the causes of the base's and the
  grade's overflow after the mend, placement and route-stage tries, and a
  seed screen; none was kept.
- ``s11_signoff.rst``: one ``make signoff`` of the four configurations at
  commit 3d202d9, with its sign-off runs in two chains side by side.
- ``r18_route_relief.rst``: the nets of the gcell edges left over the
  adjusted capacity rerouted in incremental sessions of the global router,
  what marks a net for that reroute, the rounds kept in the route stage, and
  the router's report after a route without overflow.
- ``s12_signoff.rst``: one ``make signoff`` of the four configurations at
  commit 2b8af73, with the route stage's relief: the base at 0 tracks, the
  grade at 1 and the derivative at 19.
