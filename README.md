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

![Placed base layout: five bank tiles with their SRAM columns, the west strip and the response collector region in the north-east](doc/images/oarlock_placed.png)

## Status

**Both revisions end in SIGNOFF PASS, every check of our own passes on both
layouts, and global routing ends with no overflow, from one clean `make
signoff`** (run S4, recorded in `runs/signoff.csv`, see
`runs/s4_signoff.rst`). The base was built and signed off at commit 3a33268,
in a folder beside the locked limits, so the lock check compared them
(SIGNOFF PASS, 28 checks); the ECO revision was built from that base in the
same run and signed off on it (SIGNOFF PASS, 29 checks, its frozen check passing with the base's exceptions unchanged). Commit 3a33268 carries run
R15's flow (`runs/r15_route_reserve.rst`): M6, the only east-west signal
layer over the macros, withholds 0.10 of its tracks in global routing (0.15
before; the placer keeps 0.15), from the via landings measured on run S3's
routed layout; the tree stage repairs timing once more on global routes,
so that every hold buffer stands before the route stage routes all nets;
and the setup repair on global routes is held to the failing paths' cells.
Global routing at the flow's seed then ends at 0 tracks over the adjusted
capacity (22 in S3), with no repair needed on those routes, and detailed
routing leaves 0 markers. The floorplan is R13's and the RTL, frozen at
commit 7c3427d, is unchanged; the placement is S3's. Commits after 3a33268
change documents and commit the files that S4 generated
(`runs/signoff.csv` and the routed picture).

**Release 1.0** is the design of commit a22fbbd as built by run S1
(`runs/s1_signoff.rst`), with the floorplan before R13; `signoff run
--release` gave SIGNOFF PASS for both configurations on that build. The
release runs were not repeated on the S2, S3 or S4 builds.

What stays open is listed in `signoff/pending`:

- `eco_port_budgets` (a fault of the sign-off command, tried again with
  version 1.6d): the ECO configuration cannot hold the revision's own
  budgets next to the locked ones, so its `sdc` check holds the line and
  response ports only to the base's 381 and 400 ps. The revision's SDC
  carries 476 and 495 ps for the slack check, and our own budget check
  (`make check-budgets`) stands in. A repeat of that probe on run S4's
  build (an ECO SDC at 450 and 480 ps, the `sdc` check alone) was stopped
  unfinished after 28 minutes, so it gave no new result.

Weaknesses outside that list:

- Zero overflow holds at the flow's placer seed. At seeds 2 to 6 the same
  flow ends global routing 6, 3, 9, 2 and 3 tracks over (run R15's 4-thread
  screen), so a change that moves the placement can bring a few tracks back.
  M6's reserve of 0.10 is an average over a gcell: in 1% of S3's gcells via
  landings took two or more of the 8.9 M6 tracks, and detailed routing is
  the judge there (0 markers in every run of R15).
- The ECO configuration's frozen check names one base cell, rebuffer14393,
  among its exceptions, so a rebuild of the base that names its repair
  buffers otherwise needs that entry checked again (S4's base kept the
  name).

Other deviations: BANKS is 5 rather than the planned 8 (25 macros rather than
40), because eight banks synthesize to 156,235 cells, over what sign-off on the
build machine fits (`runs/r1_bank_count.rst`). No trunk or H-tree was built,
because the tree builder's SLVT tree meets the insertion budget on the
five-bank die. The narrower M6 straps of R13 raised the static drop from 1.68% and
1.96% to 2.26% and 2.50% (limit 3%). One mutant survives (a clock inverted at
a release-context tail gate); no port can show it, and the bench check
`release_tail_check` states why.

![Routed base layout of run S4 (make picture): the signal wires over the SRAM columns, with the pins on the west, south and north edges](doc/images/oarlock_routed.png)

## Targets and results

Figures of run S4 (base and ECO revision at commit 3a33268):
the sign-off command's reports for each revision, our own checks on the
same layouts, and the router's figures.

| Target (requirements) | Limit | Base | ECO revision |
|---|---|---|---|
| Core clock at SS, OCV 5%, 30 ps setup uncertainty | 952 ps | setup slack +24.4 ps | setup slack +29.3 ps; worst rsp output +72.4 ps |
| Hold at FF and SS, 8 ps uncertainty | 0 ps | hold slack +9.1 ps | hold slack +9.1 ps |
| Request and verdict budgets | 333 and 381 ps | met (sdc, slack) | met (sdc, slack) |
| Line data budget, in and out | 381 ps (ECO 476 ps) | met (sdc, slack, own check) | met (slack, own check) |
| Response budget, out and in | 400 ps (ECO 495 ps) | met (sdc, slack, own check) | met (slack, own check) |
| Control (AXI) budget | 860 ps | met | met |
| Core insertion delay at SS | 380 ps | 361.8 ps max, 338.1 mean (placement estimate); 279 ps mean by sign-off | same tree (frozen) |
| Control insertion delay at SS | 450 ps | 327.0 ps max (estimate); 294 ps mean by sign-off | same tree (frozen) |
| Clock skew | 60 ps | 34.3 ps (sign-off), 39.8 ps (own report) | 34.0 ps (sign-off) |
| SLVT share of cells | 28% | 8.2% | 8.2% |
| Static IR drop per rail (SRAMs at 1.2 mW, estimate) | 3% | 2.26% VDD, 2.50% VSS | 2.26% VDD, 2.50% VSS |
| Power on the workload (estimate) | none | 148.9 mW | 149.0 mW |
| Outline, fixed at RTL freeze | 54,050 to 54,215 um2 | 54,132 um2 (274.266 x 197.37 um) | same |
| Starting utilization | 62% (61.5 to 63.5) | 61.92% | same netlist |
| Request, line and response rate | 0.99 | 1.00, 1.00, 1.00 | 1.00, 1.00, 1.00 |
| Verdict latency | 7 cycles | 6 | 6 |
| Release latency (first beat) | 6 cycles | 5 | 5 |
| Cells as placed (planned about 85,000) | nearest legal BANKS | 117,018 placed, 97,718 synthesized | 117,108 placed |
| Touched cells (added, resized, moved) | 2,500 | n/a | 374 (90 added, 284 moved) |
| Signal layers | M2 to M7 | M2 to M7 | M2 to M7 |
| Router markers, sign-off DRC and LVS | clean | 0, drc and lvs pass | 0, drc and lvs pass |
| Global routing overflow | 0 | 0 tracks | not rerouted globally |
| Equivalence with the RTL | proved | exit 0, equiv and rtl pass | exit 0, equiv and rtl pass |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 | same bench |
| Line and branch coverage | 90% | 99.6% and 99.2% | same bench |

## Building

The project needs the installed `signoff` command (the sign-off), the four
installed tools for synthesis, layout, simulation and equivalence (named in
[tools/README.rst](tools/README.rst), with their versions and the step each
runs), OpenROAD for pictures and the netlist of the scan flush, KLayout for
the GDS merge, Verilator, Python 3 and GNU make. Everything builds into
`build/`, which may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make bench` | the testbench runs in the simulator, with the release tail check |
| `make model` | the protocol and pipeline models (outside CI, about 5 minutes) |
| `make model-check` | the reference model on its good and bad traces |
| `make flow` | synthesis, floorplan, power grid, placement, clock tree, routing, GDS, pictures |
| `make eco` | the ECO revision from the base's routed database |
| `make views`, `make views-eco` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of each revision |
| `make own-checks`, `make own-checks-eco` | floorplan and scan targets, clock figures, scan flush, port budgets, route check, equivalence, four-state run |
| `make signoff` | a clean rebuild of both revisions, our own checks and both sign-off runs |
| `make ci` | what CI runs (`.ci/run` calls it) |

CI's test command is `bash .ci/run`. It runs `signoff run signoff/oarlock.toml
--only lock,design,bench,mutants`, the reference model's checks and the
floorplan check's self-test, the flow at full size through detailed routing
and GDS, the route check against `signoff/pending`, equivalence of the last
netlist, our own checks, `signoff run --early` on the placed DEF, and the ECO
stage with its own checks. The full sign-off runs of both revisions are left
to `make signoff` (96 minutes on 15 cores in run S4). CI passed in a fresh
clone of commit de2584f (the flow of 3a33268) with an empty HOME in about 20
minutes, while run S4's base sign-off run shared the machine. The CI run
before it, on commit 3a33268 (the same flow, fewer documents), failed in the
sign-off command's mutants check, which could not start one bench script
("Text file busy"); the repeat passed. That fault lies in the command's start of its own scripts
and was seen once.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds our behavioural models of the SRAM macros |
| `tb/` | the self-checking testbench, the release tail check and the scan flush bench |
| `model/` | the Murphi protocol and pipeline models, and the Python reference model |
| `constraints/` | `func.sdc` and `shift.sdc` of the base |
| `flow/` | the layout stages, floorplan, pin, bump, view and GDS scripts, and the pin order files in `flow/pins/` |
| `eco/` | the ECO script, its SDCs and the east pin order generator |
| `tools/` | everything that names a tool: make includes, the synthesis script, report readers |
| `scripts/` | our own checks: floorplan and scan targets, clock figures, port budgets |
| `signoff/` | the locked limits, both sign-off configurations, the bump list, `pending` |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the run table and the records of the runs that decided something |
| `tests/cases/` | inputs our checks must pass or fail on |
