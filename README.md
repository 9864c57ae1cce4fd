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
mesh runs at 1.2 GHz, has the same RTL, outline and pins, and a dense
derivative, for a processor version with a tighter mesh pitch, has the same
RTL on an outline at 70% starting utilization.

![Placed base layout of run S5 (commit bb379aa, make picture): five bank tiles with their SRAM columns, the west strip and the response collector region in the north-east](doc/images/oarlock_placed.png)

## Status

**Not signed off.** One `make signoff` in a fresh clone of commit 2b8af73
with an empty build folder (run S12, `runs/s12_signoff.rst`) built all four
configurations and ran the sign-off command on each: SIGNOFF PASS for the
base (28 checks), the ECO revision (29, its frozen check on the response
port's buffers included), the 1.2 GHz grade (28) and the dense derivative
(28), each at its own limits, and `make signoff` exited 0. Our own checks
passed on every layout; the base's global routing ends with no overflow,
and the grade's (1 track) and the dense derivative's (19 tracks) overflow
stay listed. Those two misses and a fault of the sign-off command stay open
in `signoff/pending`, listed below, so the design is not signed off. The
figures in this README are run S12's unless a line names another run.

The current release is 1.2, commit 8eb8c1b (`runs/s8_release.rst`). The RTL
has changed since then: a line acts only once its beat 1 is taken at the
edge after its beat 0, and a cut line is dropped (the specification's
section Line rules). No release is marked on the current RTL.

The configurations, all from the same RTL:

- the base revision (`signoff/oarlock.toml`), at 1.05 GHz;
- the ECO revision (`signoff/oarlock_eco.toml`), made from the base's routed
  database by `make eco`, with the response port on the east edge and line
  and response budgets of 476 and 495 ps;
- the 1.2 GHz grade of the base (`signoff/oarlock_1200.toml`), with the
  base's outline and pins at 833 ps and its own budgets (the specification's
  section 1.2 GHz grade);
- the dense derivative of the base (`signoff/oarlock_dense.toml`), with the
  base's clocks, budgets, pin edges and pin order on an outline at 70%
  starting utilization, 258.39 x 185.76 um, and its own arrangement of
  tiles (the specification's section Dense derivative).

![Routed layout of the 1.2 GHz grade, run S12 (commit 2b8af73, make flow-1200 with flow/picture.tcl): the base's floorplan and pins with the grade's own cells and wires](doc/images/oarlock_1200_routed.png)

Open in `signoff/pending`:

- `route_overflow_1200`: the grade's global routing ends 1 track over the
  adjusted capacity, on one gcell edge in the spine at the pin edge of the
  line buffers of banks 1 and 4, where the collector's merge gates stand.
  The repair on the global routes takes it from 1 to 2 tracks, and the
  route stage's relief back to 1. Detailed routing leaves 0 markers.
- `route_overflow_dense`: the dense derivative's global routing ends
  19 tracks over, mostly in the spine by bank 1's line buffer; its
  changes and outlines tried are in run D1's record.
- `eco_port_budgets` (a fault of the sign-off command, version 1.6d): its
  `sdc` check does not hold the ECO revision to the revision's own line and
  response budgets (476 and 495 ps) and passes an SDC at 450 and 480 ps
  (see the row). Our own budget check (`make check-budgets`) holds the
  revision's SDC to them.

Weaknesses outside that list:

- The base's zero overflow comes from the route stage's relief, which
  keeps the 42 nets that cross the die margin over bank 4's filter to M4 to
  M7 (run R18); global routing alone ends 2 tracks over there. That figure
  follows small changes of placement (placer seeds 1 to 4 gave 2, 3, 8 and
  8 tracks in run R17), and the relief was run at the flow's seed only, so
  what it leaves at other seeds is not known. M6's reserve of 0.10 is an
  average over a gcell, and detailed routing is the judge there (0 markers
  in every run since R15).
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
  (29 of 30 over all modules and 18 of 20 in control logic, against bars of 85% and 70%): the clock inverted at a
  release-context tail gate, which no port can show (the bench check
  `release_tail_check` states why); bank 0's reset stuck at 0 in the toggle
  of one match-table entry's generation, which the ports show only after a
  core reset shorter than the specified minimum; and `read_done` stuck at 0
  in the AXI read-address ready, which moves only the cycle at which
  axi_arready rises again, a cycle that the interface leaves free. A
  fault built by hand, `lx_second` made from the taken beat without its
  beat bit, passes the bench: while the sender keeps to the interface, a
  beat taken at the edge after a beat 0 can only be its beat 1, but that is
  not proved (run T3's record).
- The main bench's AXI master never presents an address while a response
  waits, and its rule there is stricter than the interface (run T1's
  record). The AXI port under back-pressure is tested by a separate bench
  top, `make axi-overlap` (run T2), which the sign-off command's bench and
  mutants checks do not run.
- The bench's model accepts either outcome for a complete line that meets
  a CANCEL one edge after its beat 0, which is looser than the interface,
  and checks complete lines against the timeout only within 3 edges of the
  tick's window. Its search for the tick's phase assumes that an idle block
  returns a parked miss within about 20 edges of the tick, which the
  specification does not state; where that fails, the search fails (run
  T3's record).
- The grade meets its clock with less margin than the base: setup +8.5 ps and hold +4.7 ps at sign-off, against +25.0 and +8.8 ps on the base.
  At placer seeds 2 to 6 its tree stage missed by up to 33.5 ps before
  routing repaired it (run R16). Its static drop on VSS is 2.88%,
  against the 3% limit.
- The dense derivative's line wires share bank 0's channel with the wires of
  its macro pins (34.5 vertical wires per um against about 45 of supply in
  run D1), and bank 4's filter faces away from its channel, about 32 um of
  M6 from it. Its grid differs from the base's in one setting, M7 straps at
  10.8 um.
- The worst setup path of the base passes seven hold buffers that fix hold
  into an SRAM write data pin with about 45 ps to spare at FF (run S5's
  record). They were left in place.

Other deviations: BANKS is 5 rather than the planned 8 (25 macros rather than
40), because eight banks synthesize to 156,235 cells, over what sign-off on the
build machine fits (`runs/r1_bank_count.rst`). No trunk or H-tree was built,
because the tree builder's SLVT tree meets the insertion budget on the
five-bank die. The grade's SRAM inputs that share a net with a path near the
setup wall get a buffer of their own before hold repair; the base keeps the
release's hold buffers.

![Routed base layout of run S12 (commit 2b8af73, make flow with flow/picture.tcl): the signal wires over the SRAM columns, with the pins on the west, south and north edges](doc/images/oarlock_routed.png)

![Placed dense derivative of run S9 (commit ba53cc3, make flow-dense with flow/picture.tcl): the base's tiles in the south row, two short tiles and one filter column in the north row, the collector band under the rsp pins at the north edge, and the closed slits in dark green](doc/images/oarlock_dense_placed.png)

## Targets and results

Figures of run S12 (commit 2b8af73, one `make signoff`,
`runs/s12_signoff.rst`) for all four configurations: the sign-off
command's reports for each configuration, our own checks on the same
layouts, and the router's figures. The grade and the dense
derivative are held to their own limits (`signoff/oarlock_1200.limits.toml`,
`signoff/oarlock_dense.limits.toml`), and the derivative's limits are the
base's with its own outline and utilization.

| Target (requirements) | Limit | Base | ECO revision | 1.2 GHz grade (its own limits) | Dense derivative (its own limits) |
|---|---|---|---|---| --- |
| Core clock at SS, OCV 5%, 30 ps setup uncertainty | 952 ps | setup slack +25.0 ps | setup slack +25.7 ps | 833 ps: setup slack +8.5 ps | setup slack +24.4 ps |
| Hold at FF and SS, 8 ps uncertainty | 0 ps | hold slack +8.8 ps | hold slack +8.7 ps | hold slack +4.7 ps | hold slack +9.8 ps |
| Request and verdict budgets | 333 and 381 ps | met (sdc, slack) | met (sdc, slack) | 292 and 334 ps: met (sdc, slack) | met (sdc, slack) |
| Line data budget, in and out | 381 ps (ECO 476 ps) | met (sdc, slack, own check) | met (slack, own check) | 334 ps: met (sdc, slack, own check) | met (sdc, slack, own check) |
| Response budget, out and in | 400 ps (ECO 495 ps) | met (sdc, slack, own check) | met (slack, own check) | 350 ps: met (sdc, slack, own check) | met (sdc, slack, own check) |
| Control (AXI) budget | 860 ps | met | met | 753 ps: met | met |
| Core insertion delay at SS | 380 ps | 324.5 ps max, 308.2 mean (own report, extracted) | 324.5 ps max, 308.3 mean | 318.7 ps max, 302.3 mean | 322.2 ps max, 299.9 mean |
| Control insertion delay at SS | 450 ps | 322.8 ps max, 320.0 mean | 322.8 ps max, 320.0 mean | 314.7 ps max, 313.8 mean | 292.4 ps max, 289.3 mean |
| Clock skew over registers and SRAM clock pins | 60 ps | 31.4 ps at SS, 21.7 at FF (own report); 28.3 ps (sign-off) | 31.4 at SS, 21.6 at FF; 28.3 ps (sign-off) | 34.4 ps at SS, 26.7 at FF; 33.4 ps (sign-off) | 38.2 ps at SS, 33.9 at FF (own report); 36.6 ps (sign-off) |
| SLVT share of cells | 28% | 8.8% | 8.8% | 11.4% | 8.1% |
| Static IR drop per rail (SRAMs at 1.2 mW, estimate) | 3% | 2.26% VDD, 2.51% VSS | 2.26% VDD, 2.51% VSS | SRAMs at 1.38 mW: 2.59% VDD, 2.88% VSS | 1.62% VDD, 2.23% VSS (M7 straps at 10.8 um) |
| Power on the workload (estimate) | none | 149.7 mW | 149.8 mW | 169.8 mW at 833 ps | 148.1 mW |
| Outline, fixed at RTL freeze | 54,050 to 54,215 um2 | 54,132 um2 (274.266 x 197.37 um) | same | same outline and pins | 47,700 to 48,300 um2: 47,999 um2 (258.39 x 185.76 um) |
| Starting utilization | 62% (61.5 to 63.5) | 61.94% | same netlist | 62.02% (its own netlist) | 70% (69.55 to 70.45): 70.02%, the base's netlist |
| Request, line and response rate | 0.99 | 1.00, 1.00, 1.00 | 1.00, 1.00, 1.00 | 1.00, 1.00, 1.00 (same bench) | same bench |
| Verdict latency | 7 cycles | 6 | 6 | 6 | 6 |
| Release latency (first beat) | 6 cycles | 5 | 5 | 5 | 5 |
| Cells as placed (planned about 85,000) | nearest legal BANKS | 117,288 placed, 97,819 synthesized | 117,468 placed | 117,601 placed, 98,087 synthesized | 115,940 placed, 97,819 synthesized |
| Touched cells (added, resized, moved) | 2,500 | n/a | 464 (180 added, 284 moved) | n/a | n/a |
| Signal layers | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| Router markers, sign-off DRC and LVS | clean | 0, drc and lvs pass | 0, drc and lvs pass | 0, drc and lvs pass | 0, drc and lvs pass |
| Global routing overflow | 0 | 0 tracks (after the route stage's relief) | not rerouted globally | 1 track (open, `route_overflow_1200`) | 19 tracks (open, `route_overflow_dense`) |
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
| `make signoff` | a clean rebuild of both revisions, the grade and the dense derivative, our own checks and the four sign-off runs, in two chains side by side (logs in `build/signoff-chain-base.log` and `build/signoff-chain-derived.log`) |
| `make ci` | what CI runs (`.ci/run` calls it) |

CI's test command is `bash .ci/run`. It runs `signoff run signoff/oarlock.toml
--only lock,design,bench,mutants`, the reference model's checks, the
floorplan check's self-test, the AXI back-pressure bench (`make
axi-overlap`), the flow at full size through detailed routing
and GDS, the views of the base with the hand-off SDC check and its
self-test, the route check against `signoff/pending` and its self-test, equivalence of the last
netlist, our own checks, `signoff run --early` on the placed DEF, and the ECO
stage with its views and its own checks, and the 1.2 GHz grade's flow, views,
route check, equivalence, our own checks and `signoff run --early`, and the same for the dense derivative. The full sign-off runs
are left to `make signoff`, which runs them two at a time; in run S12 it
took 4 hours 51 minutes on 15 cores, each sign-off run 127 to 139 minutes,
most of it in the `sdc` check. `.ci/run` passed by hand in a fresh clone of
commit d0bc44f with an empty HOME and an empty environment in 53 minutes,
alone on the machine, and the CI run on commit 582e5dc passed in 75
minutes; CI has not been run by hand on a later commit. One CI run, on commit 3a33268,
failed once in the sign-off command's mutants check, which could not start
one of its own bench scripts ("Text file busy"); its repeat passed.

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
