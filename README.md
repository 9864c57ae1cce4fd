# Oarlock-SWP

Oarlock-SWP is the spin-wait coherence predictor of one home slice of a
server mesh. The home agent sends it every read miss to a line that another
core holds exclusive, and within 7 cycles it answers either FORWARD (snoop
the owner as usual) or PARK. Parked misses wait in arrival order until the
line comes home, by the owner's writeback or by one snoop for the whole
group, and then each waiter gets a shared copy. A programmed timeout hands
waiters back to the home. The block is one flat ASAP7 level, `oarlock`,
clocked at 1.05 GHz with a synchronous 525 MHz control clock, built with
five banks of five SRAM macros each.

![Placed layout: five bank tiles with their SRAM columns, the west strip and the response collector region in the north-east](doc/images/oarlock_placed.png)

**Status: the sign-off command gives SIGNOFF PASS; the design is not yet signed off as a whole, because two of the project's own floorplan checks are listed misses.** The figures below come from run R9 (the layout of commit ddcd227, with
the RTL frozen at commit 7c3427d) and its full sign-off run `full2` at
commit 531474d, recorded in `runs/signoff.csv`. That run ended in SIGNOFF PASS with 28 checks passed (frozen, antenna, rebuilt, levels, faults and record not applicable), at 149.1 mW on the workload (SRAMs taken at 1.2 mW each, so power and drop are estimates). Commits after 531474d change documents and bring the generated north pin order file up to the layout that full2 judged. The project's own checks (route check, equivalence, scan flush, clock report, four-state run) pass on the same layout.
What is still open stands in `signoff/pending` with its figure: the
floorplan check's macro columns (the filter pocket and central channel
are 1.1 to 2.2 um narrower than the specification's figures, because the
macros are moved onto the strap grid) and the starting utilization
(63.63% against 62% with a band to 63.5%). BANKS is 5 rather than the
planned 8 (25 macros rather than 40), because eight banks synthesize to
156,235 cells, over what sign-off on the build machine fits; see
`runs/r1_bank_count.rst`. The ECO revision is not built yet.

RTL freeze: commit 7c3427d. RTL changes after it need a reason from a
report, a review or a failing test.

## Targets and results

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, OCV 5%, 30 ps setup uncertainty | 952 ps | setup slack +40.4 ps (sign-off), +32.5 ps (router) | full2, R9 |
| Hold at FF, 8 ps uncertainty | 0 ps | hold slack +9.6 ps (sign-off), +9.7 ps (router) | full2, R9 |
| Port budgets (req 333, lin 381, vrd 381, rsp 400, axi 860 ps) | met | sdc and slack checks pass in func and shift | full2 |
| Core insertion delay at SS | 380 ps | 321.5 ps max, 304.5 ps mean | R9, clock report |
| Control insertion delay at SS | 450 ps | 300.5 ps max | R9, clock report |
| Skew at SS, registers and SRAM clock pins | 60 ps | 34.5 ps core, 5.0 ps control | R9, clock report |
| SLVT share of cells | 28% | 8.5% | R9, clock report |
| Static IR drop per rail at SS (SRAMs at 1.2 mW, estimate) | 3% | 1.68% VDD, 1.96% VSS | full2 |
| Request rate, consecutive requests to different banks | 0.99 | 1.00 | full2, test=workload |
| Line rate and response rate | 0.99 | 1.00 and 1.00 | full2, test=workload |
| Verdict latency | 7 cycles | 6 | full2, all runs |
| Release latency (first beat) | 6 cycles | 5 | full2, all runs |
| Starting utilization, 1.4:1 rectangle | 62% | 63.63% without scan and taps (listed) | R9, floorplan check |
| Cells as placed (planned about 85,000) | nearest legal BANKS | 115,776 placed, 97,743 synthesized, 5 banks | R9 |
| Signal layers | M2 to M7 | M2 to M7 | full2, floorplan check |
| Router DRC, sign-off DRC and LVS | clean | 0 markers, drc and lvs pass | R9, full2 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 17 of 20 | tb2-mut, full2 |
| Line and branch coverage | 90% | 99.6% and 99.2% | tb2-cov |

## Building

The project needs the installed `signoff` command (the sign-off), the four
installed tools for synthesis, layout, simulation and equivalence (named in
[tools/README.rst](tools/README.rst), with their versions and the step each
runs), OpenROAD for pictures, KLayout for the GDS merge, Verilator, Python 3
and GNU make. Everything builds into `build/`, which may be a link to a
cache folder.

| Command | What it does |
|---|---|
| `make bench` | the testbench runs in the simulator |
| `make model` | the protocol and pipeline models (outside CI, about 5 minutes) |
| `make model-check` | the reference model on its good and bad traces |
| `make flow` | synthesis, floorplan, power grid, placement, clock tree, routing, GDS, pictures |
| `make checks` | floorplan and scan targets, clock figures, scan flush |
| `make equiv` | the last layout netlist against the RTL |
| `make signoff` | a clean rebuild and the full sign-off run |
| `make ci` | what CI runs (`.ci/run` calls it) |

CI's test command is `bash .ci/run`. It runs `signoff run signoff/oarlock.toml
--only lock,design,bench,mutants`, the reference model's checks and the
floorplan check's self-test, the flow at full size through detailed routing
and GDS, the router's own DRC, open and slack check against
`signoff/pending`, equivalence of the last netlist, our own checks, and
`signoff run --early` on the placed DEF.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds our behavioural models of the SRAM macros |
| `tb/` | the self-checking testbench and the scan flush bench |
| `model/` | the Murphi protocol and pipeline models, and the Python reference model |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the layout stages, the floorplan, pin, bump and GDS scripts, and the pin order files in `flow/pins/` |
| `tools/` | everything that names a tool: make includes, the synthesis script, report readers |
| `scripts/` | our own checks: floorplan and scan targets, clock figures |
| `signoff/` | the locked limits, the sign-off configuration, the bump list, `pending` |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the run table and the records of the runs that decided something |
| `tests/cases/` | inputs our checks must pass or fail on |

The ECO revision (response bus to the east edge, tighter line and response
budgets) is not built yet.
