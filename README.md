# Oarlock-SWP

Oarlock-SWP is the spin-wait coherence predictor of one home slice of a
server mesh. The home agent sends it every read miss to a line that another
core holds exclusive, and within 7 cycles it answers either FORWARD (snoop
the owner as usual) or PARK. Parked misses wait in arrival order until the
line comes home, by the owner's writeback or by one snoop for the whole
group, and then each waiter gets a shared copy. A programmed timeout hands
waiters back to the home. The block is one flat ASAP7 level, `oarlock`,
clocked at 1.05 GHz with a synchronous 525 MHz control clock, built with
five banks of five SRAM macros each. It is delivered in two revisions: the
base, and an ECO revision made from the base's routed database that moves
the response port to the east edge under tighter line and response budgets.
A 1.2 GHz speed grade of the base revision, for the processor version whose
mesh runs at 1.2 GHz, has the same RTL, outline and pins.

![Placed base layout of run S5 (commit bb379aa, make picture): five bank tiles with their SRAM columns, the west strip and the response collector region in the north-east](doc/images/oarlock_placed.png)

## Status

**After release 1.2: lines cut between their beats** (runs T3 and S10,
`runs/t3_cut_line.rst` and `runs/s10_signoff.rst`). A line now acts only
once its beat 1 is taken at the edge after its beat 0. Before commit
d4d4a19 a line whose beat 1 the line sender's reset had stopped was still
released, and its waiters got copies with a beat 1 that was never sent as
that line. A cut line is now dropped and counted in DROPPED, and a parked
entry that it matches returns its waiters (the specification's section Line
rules). The bench's release run cuts lines after its drain and fails on the
RTL before the mend. Since commit adbf97f it also cuts lines whose LM falls
from 3 edges before to 3 after a CANCEL of the same line or a timeout tick
of their entry. That bench came after run S10's build, so the sign-off
command's bench, gatesim, coverage and mutants checks were run again with it
on S10's layouts (`--only`, each with its own `--out`; results in
`runs/t3_cut_line.rst`). The ECO revision's frozen check now excepts only the
response port's pins and buffers, listed from the base's routed layout by
`scripts/rsp_port_buffers.py` and held to it by `make check-eco-frozen`.

All four configurations were rebuilt from this RTL in a fresh clone of
commit 486075a with an empty build folder (run S10). `make signoff` built
the four layouts, their views, our own checks and the added-cell counts in
32 minutes. Every check of our own passed except zero global routing
overflow, listed for all three full layouts: the base now ends 2 tracks
over (`route_overflow`, new, since the base's zero held at this seed only),
the grade 2 and the dense derivative 21. The base's sign-off run, inside
`make signoff`, ended in SIGNOFF PASS with 28 checks. Its `sdc` check alone
took 62 minutes on this machine, so the rest of make's sequence was stopped
(make then exited 2), and the other three runs were started by hand on the
same build with `--record` and `-j 4`, side by side. The ECO revision ended in SIGNOFF PASS with 29 checks,
its frozen check included (its first run was ended by the out-of-memory
killer while the grade's run shared the machine, and was repeated), and the
grade with 28. The dense derivative's run was ended twice by the
out-of-memory killer beside the others, and was run again alone on the same
build the next day: SIGNOFF PASS with 28 checks (setup +23.3 ps, hold
+10.0 ps). So all four configurations are signed off on this RTL. Release
1.3 is not marked, because no `--release` run was made on this build.
Release 1.2 below is the current release.

**The dense derivative** (run D1, `runs/d1_dense_derivative.rst`; the
specification's section Dense derivative). A derivative of the base
revision for a processor version with a tighter mesh pitch has the same RTL,
clocks, modes, budgets, pin edges and pin order on an outline at 70%
starting utilization: a die of 258.39 x 185.76 um (47,998 um2, 89% of the
base's), with its own arrangement of tiles. Every check of our own passes on
its layout except zero global routing overflow, which it misses by 21
tracks at the flow's seed in run S10 (24 in run S9, listed as
`route_overflow_dense`, with five changes tried at causes and larger
outlines measured). Run S9 (`runs/s9_signoff.rst`), a clean `make signoff`
of commit ba53cc3 before the cut-line change, signed off all four
configurations, with `--release` passing for the base and the derivative.

**Release 1.2 is commit 8eb8c1b** (run S8, `runs/s8_release.rst`). It adds
a 1.2 GHz speed grade of the base revision to the two 1.05 GHz revisions of
release 1.1. In a fresh clone of that commit with an empty build folder and
nothing else running, `make signoff` exited 0 in 118 minutes: it built all
three layouts, every check of our own passed on each of them except zero
global routing overflow on the grade (1 track, listed below), and its three
sign-off runs ended in SIGNOFF PASS (base 28 checks, ECO revision 29, grade
28). On the same build `signoff run --release` ended in SIGNOFF PASS for
all three, each with its own `--out` (base 29 checks, ECO revision
30, grade 29). Commit 8eb8c1b is commit 9a6a7ad, release 1.2's first
build (run S7, whose `make signoff` lost the base's step to the
out-of-memory killer when a release run was started beside it), with the
bench files of run T1 and documents; no file that the layouts come from
changed, and every stage and sign-off figure equals S7's except the control
mutants caught (18 of 20, up from 17). Later commits add the AXI
back-pressure bench of run T2 and documents.

Changes from release 1.1 (commit bb379aa, runs S5 and S6), which stays
buildable from its commit:

- The 1.2 GHz grade (`signoff/oarlock_1200.toml`, `constraints/1200/`,
  `make flow-1200`, `make views-1200`, `make own-checks-1200`): the same RTL,
  outline, pins, modes and port plan, synthesized and laid out at 833 ps
  with budgets of 292, 334, 334, 350 and 753 ps (run R16,
  `runs/r16_speed_grade.rst`; the specification's section 1.2 GHz grade).
  No RTL change was needed, so the base and the ECO revision are unchanged.
- For the grade only, SRAM inputs that share a net with a path near the
  setup wall get a buffer of their own before hold repair, so that the
  SRAM's hold delay stays off the logic's path.
- `make path-classes` classes a stage's worst paths by unit and cause, and
  the placer's seed is a setting for screens.
- `make signoff` and CI build and check the grade beside both revisions.

![Routed layout of the 1.2 GHz grade, run S10 (commit 486075a, make flow-1200 with flow/picture.tcl): the base's floorplan and pins with the grade's own cells and wires](doc/images/oarlock_1200_routed.png)

Run T1 (`runs/t1_control_mutants.rst`), part of the release, put the bench
top into a new module around the locked bench, with port checks in every run
and a twelfth run of directed cases. That catches mutant 106; mutants 90 and
91 stay survivors for the reasons below. After the release, run T2
(`runs/t2_axi_overlap.rst`) added a bench top of its own for the AXI port
under back-pressure (`make axi-overlap`).

What stays open is listed in `signoff/pending`:

- `route_overflow` (new in run S10): the base's global routing ends 2 tracks
  over the adjusted capacity at the flow's seed, on two M2 gcell edges in
  the die margin over bank 4's filter macro, which reaches the core's north
  edge. The response collector's beat crosses there from its registers
  west of the macro to its pins east of it. Detailed routing leaves 0
  markers. Holding the collector under its pins moved 82 to 418 tracks
  elsewhere on the grade (run D1), so it was not tried again.
- `route_overflow_1200`: the grade's global routing ends 2 tracks over in
  run S10, on two gcell edges in the spine after the repair on the global
  routes. Before the cut-line change it ended 1 track over, on one M4 gcell edge at the mouth of
  the slit between bank 2's waiter queue and line buffer, with free tracks
  there and 0 markers after detailed routing. Placer seeds 2 to 6 give 1, 6,
  11, 224 and 6 tracks. Closing the slits between stacked macros and routing
  without slack weighting were tried and not kept (run R16). Six of the 14
  nets over that edge are bank 2's line read data on their way to bank 2's
  release output registers, five of which the placer put 50 to 90 um west
  of the buffer's pin edge. Run D1 read why: the placer sets the
  collector's merge trees near the middle of the five line buffers' read
  pins, and each bank's output stage follows them. Three changes at that
  cause (a placement weight on the release stage, the collector fenced in a
  band, the weight on bank 2 alone) cleared that edge but moved 13 to 418
  tracks elsewhere, so the grade is unchanged.
- `route_overflow_dense`: the dense derivative's global routing ends 21
  tracks over the adjusted capacity at the flow's seed in run S10 (24 in
  run S9), with free tracks on
  every such edge and 0 markers after detailed routing. Most lie in the
  spine by bank 1's line buffer, where the banks' response beats meet, and
  the rest are single tracks on M6 at macro pin edges. Seeds 1 to 6 give 24,
  13, 10, 11, 9 and 9 tracks. Five changes at causes took the median from 58
  to 10.5 tracks, and a sixth gave the same median (run D1). The same
  arrangement at 64 to 68% still ends 3 to 11 tracks over, so the densest
  outline measured at 0 tracks is the base's 62%.
- `eco_port_budgets` (a fault of the sign-off command, version 1.6d): its
  `sdc` check does not hold the ECO revision to the revision's own line and
  response budgets (476 and 495 ps). Seven tries were made, with four
  arrangements of the configuration, and each time the check passed an SDC
  at 450 and 480 ps (the fifth on the build of run S7). A sixth try, with
  the fifth's arrangement during run S8, passed it again, and so did a
  seventh on a build of the cut-line RTL (3,983 s). The revision's SDC
  carries 476 and 495 ps for the slack check, and our own budget check
  (`make check-budgets`) holds it to them.

Weaknesses outside that list:

- The base's zero overflow held only at the flow's placer seed (at seeds 2
  to 6, 6, 3, 9, 2 and 3 tracks in run R15's 4-thread screen), and the
  cut-line change, which moved the placement, brought 2 tracks back (listed
  as `route_overflow`).
  M6's reserve of 0.10 is an average over a gcell: in 1% of S3's gcells via
  landings took two or more of the 8.9 M6 tracks, and detailed routing is
  the judge there (0 markers in every run since R15).
- The ECO configuration's frozen check names the base's response port
  buffers by instance name (284 of them). A rebuild of the base that names
  its buffers otherwise needs `make eco-frozen-list` and a new commit of
  the list; `make check-eco-frozen`, part of `make own-checks-eco`, fails
  until then.
- The hand-off SDC names the reference register that the views' timer finds
  nearest the mean clock arrival. The sign-off command's own timer chose
  other registers, and with those the worst slack of a port group moved by
  up to 13.4 ps (run S5). The integration notes give the figures.
- Three mutants survive the sign-off command's mutants check, which passes
  (29 of 30 over all modules, 18 of 20 in control logic, against bars of 26
  and 14; run T1): the clock inverted at a release-context tail gate, which
  no port can show (the bench check `release_tail_check` states why); bank
  0's reset stuck at 0 in the toggle of one match-table entry's generation,
  which the ports show only after a core reset shorter than the specified
  minimum; and `read_done` stuck at 0 in the AXI read-address ready, which
  moves only the cycle at which axi_arready rises again, a cycle that the
  interface leaves free. The main bench's AXI master never presents an
  address while a response waits, and its own rule there is stricter than
  the interface (run T1's record). The AXI port under back-pressure is
  tested by a separate bench top, `make axi-overlap` (run T2), which the
  sign-off command's bench and mutants checks do not run.
- The grade meets its clock with less margin than the base: setup +8.8 ps
  and hold +4.1 ps at sign-off in run S10 (+16.8 and +9.2 before the
  cut-line change), and at placer seeds 2 to 6 the tree stage missed by up
  to 33.5 ps before routing repaired it (run R16). Its static drop on VSS is
  2.88%, about 0.8 mV under the limit.
- The bench's model accepts either outcome for a complete line that meets
  a CANCEL one edge after its beat 0, which is looser than the interface,
  and checks complete lines against the timeout only within 3 edges of the
  tick's window (run T3's record).
- The grade's SRAM input buffers are held to the grade; the base keeps the
  release's seven hold buffers described next.
- The dense derivative's line wires share bank 0's channel with the wires of
  its macro pins (34.5 vertical wires per um against about 45 of supply in
  run D1), and bank 4's filter faces away from its channel, about 32 um of
  M6 from it. Its grid differs from the base's in one setting, M7 straps at
  10.8 um, without which its VSS drop was 3.24%.
- The worst setup path of the base (+10.3 ps after routing) passes seven
  hold buffers that fix hold into an SRAM write data pin with about 45 ps to
  spare at FF (run S5's record). They were left in place.

Other deviations: BANKS is 5 rather than the planned 8 (25 macros rather than
40), because eight banks synthesize to 156,235 cells, over what sign-off on the
build machine fits (`runs/r1_bank_count.rst`). No trunk or H-tree was built,
because the tree builder's SLVT tree meets the insertion budget on the
five-bank die. The narrower M6 straps of R13 raised the static drop from 1.68% and
1.96% to 2.26% and 2.50% (limit 3%).

![Routed base layout of run S10 (commit 486075a, make flow with flow/picture.tcl): the signal wires over the SRAM columns, with the pins on the west, south and north edges](doc/images/oarlock_routed.png)

![Placed dense derivative of run S9 (commit ba53cc3, make flow-dense with flow/picture.tcl): the base's tiles in the south row, two short tiles and one filter column in the north row, the collector band under the rsp pins at the north edge, and the closed slits in dark green](doc/images/oarlock_dense_placed.png)

## Targets and results

Figures of run S10 (commit 486075a) for all four configurations: the
sign-off command's reports for each configuration, our own checks on the
same layouts, and the router's figures. The derivative's sign-off run on
that build was repeated alone after two runs that the out-of-memory killer
ended (`runs/s10_signoff.rst`). The grade and the dense
derivative are held to their own limits (`signoff/oarlock_1200.limits.toml`,
`signoff/oarlock_dense.limits.toml`), and the derivative's limits are the
base's with its own outline and utilization.

| Target (requirements) | Limit | Base | ECO revision | 1.2 GHz grade (its own limits) | Dense derivative (its own limits) |
|---|---|---|---|---| --- |
| Core clock at SS, OCV 5%, 30 ps setup uncertainty | 952 ps | setup slack +24.3 ps | setup slack +25.5 ps | 833 ps: setup slack +8.8 ps | setup slack +23.3 ps |
| Hold at FF and SS, 8 ps uncertainty | 0 ps | hold slack +8.7 ps | hold slack +8.7 ps | hold slack +4.1 ps | hold slack +10.0 ps |
| Request and verdict budgets | 333 and 381 ps | met (sdc, slack) | met (sdc, slack) | 292 and 334 ps: met (sdc, slack) | met (sdc, slack) |
| Line data budget, in and out | 381 ps (ECO 476 ps) | met (sdc, slack, own check) | met (slack, own check) | 334 ps: met (sdc, slack, own check) | met (sdc, slack, own check) |
| Response budget, out and in | 400 ps (ECO 495 ps) | met (sdc, slack, own check) | met (slack, own check) | 350 ps: met (sdc, slack, own check) | met (sdc, slack, own check) |
| Control (AXI) budget | 860 ps | met | met | 753 ps: met | met |
| Core insertion delay at SS | 380 ps | 326.2 ps max, 308.3 mean (own report, extracted) | 326.1 ps max, 308.4 mean | 318.4 ps max, 301.4 mean | 323.3 ps max, 299.5 mean |
| Control insertion delay at SS | 450 ps | 322.3 ps max, 319.6 mean | 322.3 ps max, 319.6 mean | 313.8 ps max, 312.8 mean | 293.0 ps max, 289.8 mean |
| Clock skew over registers and SRAM clock pins | 60 ps | 33.1 ps at SS, 21.2 at FF (own report); 30.1 ps (sign-off) | 33.1 at SS, 21.0 at FF; 30.2 ps (sign-off) | 34.8 ps at SS, 25.6 at FF; 33.4 ps (sign-off) | 38.9 ps at SS, 32.0 at FF (own report); 38.0 ps (sign-off) |
| SLVT share of cells | 28% | 8.8% | 8.8% | 11.4% | 8.1% |
| Static IR drop per rail (SRAMs at 1.2 mW, estimate) | 3% | 2.26% VDD, 2.51% VSS | 2.26% VDD, 2.51% VSS | SRAMs at 1.38 mW: 2.59% VDD, 2.88% VSS | 1.62% VDD, 2.23% VSS (M7 straps at 10.8 um) |
| Power on the workload (estimate) | none | 149.7 mW | 149.8 mW | 169.8 mW at 833 ps | 148.1 mW |
| Outline, fixed at RTL freeze | 54,050 to 54,215 um2 | 54,132 um2 (274.266 x 197.37 um) | same | same outline and pins | 47,700 to 48,300 um2: 47,999 um2 (258.39 x 185.76 um) |
| Starting utilization | 62% (61.5 to 63.5) | 61.94% | same netlist | 62.02% (its own netlist) | 70% (69.55 to 70.45): 70.02%, the base's netlist |
| Request, line and response rate | 0.99 | 1.00, 1.00, 1.00 | 1.00, 1.00, 1.00 | 1.00, 1.00, 1.00 (same bench) | same bench |
| Verdict latency | 7 cycles | 6 | 6 | 6 | 6 |
| Release latency (first beat) | 6 cycles | 5 | 5 | 5 | 5 |
| Cells as placed (planned about 85,000) | nearest legal BANKS | 117,288 placed, 97,819 synthesized | 117,479 placed | 117,601 placed, 98,087 synthesized | 115,940 placed, 97,819 synthesized |
| Touched cells (added, resized, moved) | 2,500 | n/a | 475 (191 added, 284 moved) | n/a | n/a |
| Signal layers | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| Router markers, sign-off DRC and LVS | clean | 0, drc and lvs pass | 0, drc and lvs pass | 0, drc and lvs pass | 0, drc and lvs pass |
| Global routing overflow | 0 | 2 tracks (open, `route_overflow`) | not rerouted globally | 2 tracks (open, `route_overflow_1200`) | 21 tracks (open, `route_overflow_dense`) |
| Equivalence with the RTL | proved | exit 0, equiv and rtl pass | exit 0, equiv and rtl pass | exit 0, equiv and rtl pass | exit 0, equiv and rtl pass |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | same bench | same bench | 29 of 30, 18 of 20 |
| Line and branch coverage | 90% | 99.6% and 99.2% | same bench | same bench | same bench |

## Building

The project needs the installed `signoff` command (the sign-off), the four
installed tools for synthesis, layout, simulation and equivalence (named in
[tools/README.rst](tools/README.rst), with their versions and the step each
runs), OpenROAD for pictures and the netlist of the scan flush, KLayout for
the GDS merge, Verilator, Python 3 and GNU make. Everything builds into
`build/`, which may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make bench` | the testbench runs in the simulator, with the release tail check, and the AXI back-pressure bench (`make axi-overlap`) |
| `make model` | the protocol and pipeline models (outside CI, about 5 minutes) |
| `make model-check` | the reference model on its good and bad traces |
| `make flow` | synthesis, floorplan, power grid, placement, clock tree, routing, GDS, pictures |
| `make eco` | the ECO revision from the base's routed database |
| `make flow-1200`, `make views-1200`, `make own-checks-1200` | the 1.2 GHz grade's layout, views and our own checks, in `build/oarlock-1200` |
| `make flow-dense`, `make views-dense`, `make own-checks-dense` | the dense derivative's layout, views and our own checks (with the floorplan check's failure on an outline outside 69.55 to 70.45%), in `build/oarlock-dense` |
| `make path-classes` | a stage's worst setup paths at SS grouped by unit, endpoint and cause (`PATH_STAGE`, with the configuration's variables) |
| `make views`, `make views-eco` | GDS, LEF, Liberty and SPEF at SS and FF, netlist, and the hand-off SDC of each mode and corner with its check against the sign-off SDC, for each revision |
| `make views-selftest` | the hand-off SDC check on a copy with a changed budget, which must fail |
| `make added-cells` | the cells that the flow adds after synthesis, by kind and stage (`LAYOUT=build/oarlock-eco` for the revision) |
| `make own-checks`, `make own-checks-eco` | floorplan and scan targets, clock figures, scan flush, port budgets, route check, equivalence, four-state run |
| `make signoff` | a clean rebuild of both revisions, the grade and the dense derivative, our own checks and the four sign-off runs |
| `make ci` | what CI runs (`.ci/run` calls it) |

CI's test command is `bash .ci/run`. It runs `signoff run signoff/oarlock.toml
--only lock,design,bench,mutants`, the reference model's checks, the
floorplan check's self-test, the AXI back-pressure bench (`make
axi-overlap`), the flow at full size through detailed routing
and GDS, the views of the base with the hand-off SDC check and its
self-test, the route check against `signoff/pending`, equivalence of the last
netlist, our own checks, `signoff run --early` on the placed DEF, and the ECO
stage with its views and its own checks, and the 1.2 GHz grade's flow, views,
route check, equivalence, our own checks and `signoff run --early`, and the same for the dense derivative. The full sign-off runs
are left to `make signoff` (94 minutes on 15 cores in run S5, 84 in run S6
for two configurations; in run S8 `make signoff` took 118 minutes for the
three configurations, and in run S9 151 minutes for the four, alone on the
machine; in run S10 the base's sign-off run alone took 62 minutes, most of it
in the `sdc` check, so the other three were run by hand side by side, and
the dense derivative's alone took 94 minutes). With all four configurations,
`.ci/run` passed in a fresh clone of commit d0bc44f with an empty HOME and
an empty environment in 53 minutes, alone on the machine; its only OPEN
lines were the three listed overflows. Before that, `.ci/run` passed
in a fresh clone of commit 76a6f31 (release 1.2 with the AXI back-pressure
bench) with an empty HOME in 23 minutes on an otherwise idle machine (run
S8); with the grade added it passed on commit 30d2c05 in 24 minutes while
two sign-off runs shared the machine (run S7); on
release 1.1 it took 13 minutes on an otherwise idle machine (run S6). One earlier CI run, on commit 3a33268, failed in the
sign-off command's mutants check, which could not start one bench script
("Text file busy"); the repeat passed. That fault lies in the command's start of its own scripts
and was seen once.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds our behavioural models of the SRAM macros |
| `tb/` | the self-checking testbench with its bench top, port checks and directed cases, the release tail check and the scan flush bench |
| `model/` | the Murphi protocol and pipeline models, and the Python reference model |
| `constraints/` | `func.sdc` and `shift.sdc` of the base; `1200/func.sdc` of the 1.2 GHz grade |
| `flow/` | the layout stages, floorplan, pin, bump, view and GDS scripts, and the pin order files in `flow/pins/` (the dense derivative's in `flow/pins/dense/`) |
| `eco/` | the ECO script, its SDCs and the east pin order generator |
| `tools/` | everything that names a tool: make includes, the synthesis script, report readers |
| `scripts/` | our own checks: floorplan and scan targets, clock figures, port budgets |
| `signoff/` | the locked limits, the sign-off configurations of both revisions, the grade and the dense derivative, the bump lists, `pending` |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the run table and the records of the runs that decided something |
| `tests/cases/` | inputs our checks must pass or fail on |
