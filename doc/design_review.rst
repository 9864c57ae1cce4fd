=========================
Oarlock-SWP design review
=========================

The plan of Oarlock-SWP was reviewed against its requirements before design
work, by working concrete cases through it and recomputing its budgets. Rows
DR1 to DR9 come from that review and rows R2-1 to R2-5 from a second review
of the settled interface. Row AC1 records a later change of the architecture,
with its failing case and the consequences worked through at the new size.
Rows R3-1 to R3-5 come from a review of the first full layout and its
sign-off run (run R9), and rows R4-1 to R4-5 from a review of release 1.0
and of the closed base of run S4. Rows R5-1 to R5-8 come from a review of
the plan of the 1.2 GHz grade (*Oarlock-SWP specification*, section 1.2 GHz
grade), and rows R6-1 to R6-10 from a review of the plan of the dense
derivative (section Dense derivative), which changes the floorplan's
architecture.
Every finding has been fixed in *Oarlock-SWP specification* and
*Oarlock-SWP interface*. The last column names the bench run (*Oarlock-SWP
specification*, section Verification), script or flow stage that contains
each case.

.. list-table::
   :header-rows: 1
   :widths: 7 30 9 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR1
     - Three misses to one lock line taken at edges 0, 1 and 2 go to one bank. If the bank alternated array reads and writes, the third verdict would leave at edge 10, over the 7-cycle limit.
     - serious
     - Every bank takes a request every cycle. Each array has a one-entry write buffer with read bypass, and an update that finds no write cycle is merged or dropped. Verdict latency is a fixed 6.
     - test=latency (bursts of 3 to 6, A A B B patterns, verdict latency asserted), test=workload (request rate)
   * - DR2
     - Line X returns while lines Y and Z are draining. Round-robin at the collector sends their beats first, and X's first beat leaves at j+8.
     - serious
     - The first copy has its own bank register and goes ahead of buffered copies. The beats of a copy stay together, so beat 0 leaves by j+6 while credits are available.
     - test=latency (first copies while three lines drain), test=tables (first copies while a bank sends buffered copies), release latency asserted while credits are available
   * - DR3
     - A miss is taken at k and the owner's writeback of the same line at k+1. The writeback finds no entry and is dropped, the miss parks, and its waiter sits until the timeout.
     - moderate
     - DEC compares each miss with the writebacks its bank took from k-4 to k+2 and answers FORWARD on a hit. A later writeback finds the new entry and releases it. SNOOP_NODATA returns its waiters.
     - test=latency (writebacks from k-7 to k+6), the history counterexample of the pipeline model
   * - DR4
     - Sixteen of 24 parked lines return with six waiters each. Entries held through release would leave only 8 for new lines during 192 response cycles.
     - moderate
     - At LM the waiter list moves to the buffer slot's release context and the entry is freed.
     - test=tables (24 parked lines, 16 in release with credits withheld, new lines still park)
   * - DR5
     - A tile of about 70 x 96 um cannot take the five macros in the obvious arrangement, because one column would need 117.6 um and the widths leave no room for the line channel.
     - serious
     - West column of line buffer over waiter queue and filter (88.8 um) with a logic pocket, east column of both predictors (84 um), 15 um west strip to pay for the 10 um line channel. At five banks a tile is 79.97 x 89.37 um.
     - the floorplan script's own checks (macros in tiles, spacing, halos), the floorplan check on the placed design (orientation, pin edges, halos, utilization)
   * - DR6
     - A core reset of 32 cycles with beats in flight leaves a sender outside the reset without credits, lets one inside it restart before we can take beats, and loses every parked waiter.
     - serious
     - Credit counts start at zero after any reset and the receiver grants by pulses once out of reset. A core reset alone is allowed only with the home agent's reset. A control reset alone restores the defaults while parked lines finish.
     - test=reset_core (partners up, reset with us or apart), test=reset_ctrl, test=reset_mixed, each with traffic and beats in flight
   * - DR7
     - With vrd_ready low and five requests in flight, a RETURN takes the last free FIFO slot and a request verdict that cannot stall is lost.
     - serious
     - A RETURN enters only when the FIFO's free entries exceed the requests in flight, the reservation that also drives req_ready.
     - test=timeout (timeouts with vrd_ready held low, then random), test=random (vrd_ready at 70%), scoreboard and a bound on requests without a verdict. No assertion inside the FIFO.
   * - DR8
     - A vrd_ready seen through a pin flop makes the output stage repeat a verdict or idle every other cycle. An AXI master holding bready high gets each write response twice.
     - serious
     - vrd_ready, axi_bready and axi_rready drive their output stage's advance enable directly.
     - test=workload (request rate with vrd_ready high), test=axi (back-to-back accesses with ready held high, one response each)
   * - DR9
     - From the southwest corner to bank 7 the core clock would take about 490 ps with RVT clock cells at SS, against 380 ps.
     - moderate
     - Clock cells and clock gates in SLVT, each SRAM clock pin on its own buffer. On the five-bank die the tree builder's SLVT tree meets the budget, so no trunk or H-tree was built.
     - clock tree stage and the clock check script (insertion, skew, SLVT share): run R9 gives 321.5 ps at most and 34.5 ps of skew on the core clock. No trial tree is built at the floorplan.
   * - R2-1
     - Our core reset ends while the line sender is still in reset. The start-up credit pulses reach a sender that does not count them, and after it comes up neither side sends.
     - serious
     - Each side shows an up level. A sender clears its credits while our level is low, and we grant LINE_CREDITS each time both levels become high. The response link works the same way toward the mesh.
     - test=reset_core (each partner reset before, with or apart from our reset, and each alone), test=reset_mixed
   * - R2-2
     - A miss reaches DEC at the edge at which its entry's line moves to release. The waiter is appended to a list that has already left, and it never gets a copy or a RETURN.
     - serious
     - A miss that meets an entry leaving PARKED at the same edge gets FORWARD and is not appended.
     - test=latency (a second miss against its entry's snoop answer, offsets -5 to 5), the same-edge counterexample of the pipeline model
   * - R2-3
     - With response credits at zero, a bank's first-copy register still holds line X's copy when line Y returns to the same bank, and Y's first copy would overwrite it.
     - serious
     - The register is claimed only if it is free or frees at that edge. Otherwise Y's first waiter stays on its list and is served from the buffer.
     - test=tables (two lines to one bank with no credits), the first-copy counterexample of the pipeline model
   * - R2-4
     - A buffered copy has read beat 0 when a line write takes the buffer port for two cycles, so its beat 1 cannot follow in the next cycle.
     - serious
     - A buffered copy bids at the collector only once both beats are held in the bank.
     - test=tables (first copies while a bank sends buffered copies), the two-beat counterexample of the pipeline model
   * - R2-5
     - A reset asserted asynchronously reaches flops that reset synchronously at any point in the cycle, so some flops of one pipeline can be reset a cycle apart from the others.
     - moderate
     - The reset synchronizer takes both edges through two plain flops, so assertion and release are synchronous and the reset net is timed. In test mode it is bypassed.
     - test=reset_core and test=reset_mixed (resets at random cycles, one phase within the cycle), test=xcheck (four-state run), scan shift simulation
   * - AC1
     - The first synthesis (SS, flat, registers kept) gives 156,235 cells at BANKS = 8, well over the 110,000 synthesized cells that sign-off fits on the build machine. A bank is about 18,700 cells and 4,050 flops against the plan's 9,500 and 3,000.
     - serious
     - BANKS = 5 (100,106 cells, 22,333 registers), the only legal size under the capacity, with 25 macros instead of 40. Checked at 5: the bank hash line_address[7:0] mod 5 sends 52 of 256 values to bank 0 and 51 to each other bank, the per-bank throughput rules are unchanged, and the floorplan is redrawn for 5 tiles.
     - first synthesis at BANKS = 8 and 5, the floorplan script at 5 banks, every bench run (the bench reads BANKS from the ID register)
   * - R3-1
     - The floorplan script sized the die from each synthesis, so any later synthesis would move the outline of a design whose outline is fixed at RTL freeze.
     - moderate
     - The core (269.946 x 193.05 um) and die (274.266 x 197.37 um) are derived once from the frozen netlist in the specification and written into the floorplan script as numbers. The locked limits hold die_area_um2 between 54,050 and 54,215 um2.
     - the sign-off command's goals check on die_area_um2, the floorplan check's tile and strip figures
   * - R3-2
     - The starting utilization was measured at first placement, with port buffers and repair in it (63.63%), while the requirement counts the netlist at the floorplan.
     - moderate
     - The floorplan check reads the synthesized netlist against the layout's core: 61.92% against 62% (61.5 to 63.5%). The placed utilization is reported without a bound.
     - make check-floorplan, and its self-test cases bad_utilization, missing_netlist and unread_netlist
   * - R3-3
     - Global routing of R9 ended 2,749 tracks over the adjusted capacity before detailed routing.
     - moderate
     - Routability-driven placement that reads the route adjustments, 0.15 withheld on M5 to M7, a density cap on the spine across the middle column and the line pins moved to end at the line channel took it to 130 tracks (runs/r12_global_route.rst). Run R13 mirrored the tiles east of the line channel, closed the pockets beside the waiter queues, took the line pins off the predictor columns and narrowed the M6 straps: 33 tracks at the flow's seed, compared over seven placer seeds (runs/r13_line_input.rst). Run R14 extended the spine's density cap to the west strip: 22 tracks at the flow's seed, median 24.5 over eight seeds (runs/r14_spine_cap.rst). Run R15 lowered M6's routing reserve to 0.10 from via landings measured on the routed layout (the placer keeps 0.15), held the setup repair on global routes to the failing paths and moved the repair on global routes into the tree stage: 0 tracks at the flow's seed in run R15 and sign-off run S4, and 6, 3, 9, 2 and 3 at seeds 2 to 6 (runs/r15_route_reserve.rst). Closed at the flow's seed; the row route_overflow is gone from signoff/pending.
     - the route check (make route-check) reads the last global route of every run
   * - R3-4
     - One mutant survives (a clock inverted at a release-context tail gate), with an argument and no test; the predictor's training paths are checked at four thresholds only.
     - moderate
     - No port can show the mutant: its register loads half a cycle early with the same value, and a candidate that picks the slot at the edge that writes it takes the tail from line_tail by a bypass. The testbench check release_tail_check, bound into every release engine in the runs of make bench, fails a run if the candidate picks that slot and takes another tail; it held over the eleven runs (the case arose 10 times) and fired with the bypass removed from a scratch copy. The mutant stays a listed survivor under that check. The predict run gained directed training cases checked against the rule in the specification's section Predictor. Three later survivors in control logic (run T1): a line select bit of bank 1's release engine is now caught by a credit stall that fills 24 buffer slots of one bank, and the interface now states the other two as outside what the ports fix (a generation toggle that only a reset shorter than the minimum can keep, and the cycle at which axi_arready rises again).
     - release_tail_check in make bench (it reaches inside the design, so it is not part of the sign-off bench), test=predict, the port checks of every run and the directed cases in test=axi,seed=12
   * - R3-5
     - The clock report ran in stock OpenROAD rather than the layout tool, and Python byte-code folders were committed.
     - minor
     - The clock report runs in the layout tool (tools/checks.mk), and __pycache__ folders are ignored.
     - make check-clock
   * - R4-1
     - The clock figures in the documents came from placement estimates (core insertion 361.8 ps maximum) or from the sign-off command's mean, while the targets of 380 ps, 450 ps and 60 ps are figures of the built tree.
     - moderate
     - The clock report reads the routed layout with the SPEF that the views extract, at SS and at FF, for both revisions, and reports maximum and mean insertion and skew over registers and SRAM clock pins. Run S5: core_clk 324.2 ps maximum and 300.8 ps mean at SS, skew 39.9 ps at SS and 34.2 ps at FF; ctrl_clk 317.9 ps maximum. Every target is met, so the tree is unchanged. Placement estimates remain only for layouts before routing, labelled as estimates.
     - make check-clock in make own-checks and own-checks-eco
   * - R4-2
     - The SDC files of the views sourced a helper of the sign-off command for the port budgets, which chip integration does not have.
     - moderate
     - The hand-off SDC of each mode and corner sources no file and names the reference register that the sign-off SDC chose on the routed layout. make views times both on the routed layout and its SPEF in fresh sessions and fails unless every port group's worst setup and hold slack agree within 0.5 ps. The sign-off command's own timer may choose another register, which moved group slacks by up to 13.4 ps in run S5; the integration notes say so.
     - make views, make views-selftest (a request budget 10 ps longer must fail)
   * - R4-3
     - The ECO configuration could not hold the revision's own line and response budgets, because the locked entries of the same ports come first.
     - moderate
     - A third attempt put the revision's entries (lin_* 0.476 ns, rsp_* 0.495 ns) in a file of our own, signoff/oarlock_eco.budgets.toml, listed in the include ahead of the locked limits. The sign-off command accepts that order, but its sdc check still passed a copy of the revision's SDC at 0.450 and 0.480 ns (run S5). A fourth attempt (run S6) named each of the 648 line and response ports by its own name in place of the patterns; the check reported the entries as matching ports and again passed the copy at 0.450 and 0.480 ns. The row eco_port_budgets stays in signoff/pending with both attempts, and make check-budgets holds the revision's SDC to its budgets.
     - make check-budgets in make own-checks-eco, the probe runs of runs S5 and S6 (signoff run --only sdc)
   * - R4-4
     - No record gave the power by part or counted the cells that the flow adds after synthesis, and the worst setup path of the base passes seven hold buffers in series.
     - minor
     - Run S5's record gives the power parts as the sign-off command reports them and the added cells by kind and stage (make added-cells). The seven hold buffers fix hold into an SRAM's write data pin and sit on the only net that the SRAM pin shares with the long path; the record explains why, and nothing was changed for it.
     - make added-cells, runs/s5_release.rst
   * - R4-5
     - The placed picture in the README named no run or commit.
     - minor
     - Both pictures were made again by run S5 and name their run and commit.
     - make picture
   * - R5-1
     - The grade's one-cycle paths were judged by their cell count, which leaves out the SRAM's clock-to-output: the compare stage after a predictor or filter read has 833 - 30 - 240 - 40 = 523 ps against 642 ps in the base. The text also left out skew and derate, and gave no offset between the two clock trees at their crossings.
     - moderate
     - The section now gives the SRAM-launched budget with the derate, counts skew and the 5% derate in the register-to-register budget, names the longest path groups that run R16 classed after the tree, and gives the two clocks' arrivals at the west strip where the crossings sit. Sign-off's slack check holds every path, SRAM paths included.
     - make path-classes (run R16), the sign-off slack check of oarlock_1200
   * - R5-2
     - The plan did not say how the static drop is met with 1.38 mW SRAMs and the logic at 1.2 GHz. Scaling the base's worst 2.50% gives about 2.87%, 0.8 mV under the limit.
     - moderate
     - The grade's configuration runs the workload at 833 ps for power and IR drop, with the SRAMs at 1.38 mW, on the grade's own layout and the base's grid and bumps. On the grade's layout of run R16 the static drop is 2.58% on VDD and 2.87% on VSS (18.1 mV against 18.9 mV), both at bank 2's waiter queue, with 170.5 mW on the workload (134.9 mW of it in the SRAMs' own figures), so the limit holds with 0.8 mV to spare; every figure that rests on the SRAMs' typical views is an estimate. A tighter grid is the fallback if a later change of the grade's layout moves the drop over the limit.
     - the sign-off power and ir checks of oarlock_1200
   * - R5-3
     - SLVT use in the grade had no figure and no bound, and the plan said the share was measured on the built tree only.
     - moderate
     - The clock report counts SLVT over every standard cell of the routed layout (taps, fill and decap aside) against 28%; the section says where SLVT goes and gives run R16's 14.5%. There is no cap in synthesis or repair, so the check is the bound.
     - make check-clock in make own-checks-1200
   * - R5-4
     - The grade has its own netlist, but the plan gave no cell count or area for it and did not say which netlist the utilization check reads.
     - moderate
     - The section gives the grade's netlist (98,245 cells, 14,347 um2 of cells, 62.00% starting utilization over the base's core), and the floorplan check reads the grade's own netlist against 61.5 to 63.5%.
     - make check-floorplan in make own-checks-1200
   * - R5-5
     - The scan ports and resets in functional mode had a budget (417 ps) but no figure left inside, and the plan did not say whether scan_en and test_mode are timed in that mode.
     - moderate
     - The section adds the scan ports to the table (346 ps in, 386 ps out), states that both resets are bounded by a maximum delay of half a core period into their synchronizers, and that scan_en and test_mode are held at 0 by case analysis, so they are not timed.
     - the sign-off sdc, constrained and slack checks of oarlock_1200
   * - R5-6
     - "Keeps the scan chains" and "the pin registers stay where they are" had no mechanism behind them, since the grade's netlist is placed and its chains stitched again.
     - moderate
     - The section now says that the grade keeps the 32 chains on the same scan ports, restitched by location, so their order differs, and lists the checks that run on the grade's layout: floorplan and scan targets, clock report, scan flush, port budgets, route check, equivalence and the four-state run. The claim about the pin registers was removed.
     - make own-checks-1200
   * - R5-7
     - The section called vrd_ready the tightest port, but rsp_credit and rsp_rx_up have 413 ps left against its 429 ps.
     - minor
     - The text now names rsp_credit and rsp_rx_up as the tightest (straight into a pin flop) and vrd_ready as the tightest port with logic before its flop.
     - the table in the specification
   * - R5-8
     - The SRAMs' 50 ps hold appeared only in the grade section, and the rule for the SRAM input buffers named no corner or stage and no setup check of the buffered branch.
     - minor
     - The section Memories gives the views' 50 ps hold at every input pin. The rule is applied at the tree stage, after the tree is built, at SS on placement estimates, with a driver within 100 ps of the setup wall, and hold repair keeps the setup slack of the branch it delays.
     - flow/cts.tcl (SRAM_PIN_BUFFERS), run R16
   * - R6-1
     - With the base's grid and the bump array kept at 50 um for each rail, the derivative's die holds 20 VDD and 15 VSS bumps (24 and 20 in the base), and its southern VSS row stands 40.7 um from the core's edge. A model of the grid put the VSS drop near 3.9%, and the derivative's first sign-off run measured 3.24% (20.4 mV at bank 1's waiter queue) against 3%.
     - high
     - The derivative's M7 straps stand at 10.8 um, half the base's pitch, so that an SRAM's supply current runs a shorter way on the thin M6 straps to the next M7 strap. The section gives the measured drop per rail.
     - sign-off ir check of oarlock_dense
   * - R6-2
     - The derivative's configuration named a bump file that did not exist, so its IR check could not run.
     - moderate
     - signoff/oarlock_dense.bumps.toml is generated by flow/bumps.py from the derivative's routed DEF and committed, as the base's is.
     - sign-off ir check of oarlock_dense
   * - R6-3
     - The collector band covered the pin edges of bank 4's predictor and waiter queue, 68 pins with both clock pins of the waiter queue, and the section said that the placer keeps other cells out of it for good.
     - moderate
     - The band stands between those macros' halos (x 131.54 to 176.34 um), and the section says that other cells are kept out only while the cells spread.
     - flow/floorplan.py, make check-floorplan (halo cells)
   * - R6-4
     - The section gave no overflow figure, and every run of the derivative ended global routing over the adjusted capacity.
     - moderate
     - The section states the figure, where it sits and the seed screen, and signoff/pending lists route_overflow_dense with five attempts and the larger outlines measured (run D1).
     - make route-check in make own-checks-dense
   * - R6-5
     - With 2 um halos the south filter pocket's 5.6 um of M5 tracks bind, so its minimum is 6.0 um, not 4.5 um.
     - moderate
     - Both pockets are held to 6.0 um in the section and in the floorplan check.
     - make check-floorplan (macro columns)
   * - R6-6
     - The north pocket's wires cannot leave over the macros on M5, which runs along the pocket, and bank 4's filter faces away from its channel.
     - moderate
     - The section says that the pocket's wires leave on M6 over the macros, gives each filter's distance from its channel (25.7 and about 32 um) and the M6 load there (377 to 386 nets of about 590 tracks).
     - run D1
   * - R6-7
     - 250 of the 324 line pins stand over bank 0's channel, not over the line channel, and the channel's rule did not count their wires.
     - moderate
     - The region table and the pins paragraph now say where the line pins stand, and give bank 0's measured vertical wire density (34.5 per um against about 45).
     - run D1
   * - R6-8
     - The west edge is 11.61 um shorter, not 10, and the gap after the control group is 2.35 um, not one pitch.
     - minor
     - Corrected in the section.
     - flow/pins/dense/west.pins
   * - R6-9
     - The spine keep-outs are 96.2 um and 727 um2, not 98 um and 740 um2, and the base's 333 nets exceed the derivative's spine supply, so they do not support the plan.
     - minor
     - Corrected, with the derivative's own figure of 229 nets at the spine's busiest point.
     - run D1
   * - R6-10
     - The section cited a run with no record, and left the north row's east part, 12.5% of the core without macros, out of the region table.
     - minor
     - runs/d1_dense_derivative.rst records the candidates, and the region table has a row for the north-east part.
     - run D1
