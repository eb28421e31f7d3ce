# Tournus-L2X slice

Tournus-L2X is one shared-L2 tensor slice of a smartphone NPU in the ASAP7
kit. It holds 32 KB in eight word-interleaved banks of 256 x 128 bits
(`fakeram_256x128`), serves four NPU cores through stride walkers and the NoC
DMA through an AXI4 slave, and runs on one clock, `clk_l2`, at 850 MHz. Eight
age-ordered bank arbiters grant one request per bank per cycle from five
request windows, and two 128-bit crossbars move data between the five ports
and the eight banks. Four `fakeregfile_64x64` macros hold the walkers'
pending-request queues.

![Routed slice of run route-11c with the ECO (no router marker): bank and queue macros, channels, spine and the M5 to M7 wiring](doc/images/layout.png)

The design is flat. It ships in two revisions in the same outline and pins:
the base revision, built from the frozen RTL, and the final revision, which
adds weight multicast as a patch to that RTL (`eco/multicast.patch`).

## Status

Neither revision is signed off. Figures below name their run (records in
`runs/`) and the commit that holds them.

RTL freeze of the base revision is at commit 7843cb7. After freeze an RTL
change needs a reason from a report, a review or a failing test. The outline
is frozen at an upright 2:1 die of 122.58 x 245.16 um (30,051.7 um2), with a
core of 120.42 x 243.0 um. Both figures are goals of the locked limits.

### Base revision

The latest whole sign-off run, both modes at every corner, is recorded in
`runs/signoff.csv` on run route-11c's layout with the ECO stage (run
eco-11c-03, commit 5945b8a; `runs/route_11c.rst`, `runs/signoff.rst`):
`SIGNOFF OPEN`, 27 checks passed. Every check passes but one, clock slew at
TT at 5 of 9,784 register clock pins (worst 63.5 ps against 60 ps), which
stands open in `signoff/pending`. Routing
(no router marker), DRC (no rule class beyond a stock block's), LVS, setup
and hold at every mode and corner, slew, skew and the static drop pass. The
run started from the saved stage databases; `make signoff` from a clean
checkout has not been run.

Route-11c is route-11's layout (`runs/route_11.rst`: partial blockages over
the core bands at global placement, BUFx16f as the tree's root buffer, a
35 % slew margin at global route) routed in detail on 12 threads in seven
passes, 2 hours 39 minutes. It left 56 markers, the same count as route-11b
at every pass, at channel B1's and channel A1's mouths into the spine,
where the platform's 25 % reference map also overflows. Signed off without
the ECO stage, it failed routing, LVS (6 shorts at those markers), setup
(-50.1 ps at four fine clock gates' enables) and slew (4 pins).

The ECO stage repairs on the extracted route and routes what it changed. On
route-11c it took setup from -50.1 to +7.6 ps and hold to +5.4 ps on the
extracted wires, changing 28 cells. Its route had broken down twice before.
OpenRCX rewrites the wires it extracts, so the extraction runs in a session
of its own (`flow/extract.tcl`). A router session that reads the clock
tree's nets already routed counts their pins against the tree's
non-default rules (1,116 spacing markers at untouched clock nets where the
router's own check read none), so the ECO's route holds those nets to the
LEF's spacing, as sign-off does. With every net's guides kept, the route
then reached no marker in six passes and 16 minutes, clearing the
detailed route's 56 as well, after one retry on DRT-1231 at an untouched
register. The final database reads setup +6.4 ps and hold +5.5 ps in the
flow's own report on its extraction, and +7.8 ps and +1.6 ps at sign-off.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core requests accepted per cycle, workload | at least 3.5 | 3.910 | bench `test=workload` at depth 2, CI dry run of commit 391bae7 |
| Unloaded read latency | at most 6 cycles | 5 | bench `test=latency`, CI dry run of commit 391bae7 |
| Cells, scan netlist at global placement | about 48,000 | 44,609 (WINDOW_DEPTH 2; route-10: 44,881) | route-11, commit e6df175 |
| Utilization at global placement | 43 % at freeze | 42.17 % (7,207.3 um2 of cells; route-10: 42.33 %) | route-11, commit e6df175 |
| Outline | upright 2:1, 30,040 to 30,060 um2 | die 122.58 x 245.16 um, 30,051.7 um2 | `flow/floorplan_inputs.tcl` |
| Hold buffers after the tree | none set | 4,388 (route-10b: 4,833) | route-11b, commit e6df175 |
| Clock skew, registers, after the tree | at most 80 ps | 70.7 ps SS, 54.7 ps FF (placement parasitics) | route-11b, commit e6df175 |
| Port registers' clock arrival after the tree | within 58.8 ps of the mean | 39.8 ps SS, 35.2 ps FF (placement parasitics) | route-11b, commit e6df175 |
| Global route overflow | none | 0 (300 with the platform's 25 % reserve; route-10b: 744) | route-11b, commit e6df175 |
| Setup and hold at global route | no violation | +12.9 ps and +8.1 ps | route-11b, commit e6df175 |
| Detailed route | no marker | none after the ECO's route (route-11c's own seven passes: 56, at channel B1's and A1's mouths) | route-11c and eco-11c-03, commit 5945b8a |
| Setup and hold, extracted, every mode and corner | no violation | setup +7.8 ps at func SS, hold +1.6 ps at FF (without the ECO: setup -50.1 ps) | sign-off run on route-11c with the ECO, commit 5945b8a |
| Slew and capacitance | at most 320 ps, Liberty's limits | no pin over (without the ECO: 4 pins, 342 ps; route-10b: 348, 463 ps) | sign-off run on route-11c with the ECO, commit 5945b8a |
| Clock slew at registers | at most 60 ps at TT | 5 of 9,784 pins over, worst 63.5 ps (route-10b: 14, 67.2 ps) | sign-off run on route-11c with the ECO, commit 5945b8a |
| Port registers' clock arrival, extracted | within 58.8 ps of the mean | 37.7 ps (own report: 33.8 ps SS, 39.2 ps FF) | sign-off run on route-11c with the ECO, commit 5945b8a |
| Clock skew on the extracted layout | at most 80 ps | 64.5 ps SS, 65.2 ps FF (route-10b: 82.2, 75.3) | `make clock-report-final` on route-11c with the ECO, commit 5945b8a |
| LVS and DRC | clean, no class beyond a stock block's | clean, no class beyond a stock block's (without the ECO: 6 shorts) | sign-off run on route-11c with the ECO, commit 5945b8a |
| Static IR drop (estimate) | at most 3 % | 2.60 % VDD, 2.48 % VSS (straps at 10.8 um; map in `doc/images/ir_vdd.png`) | sign-off run on route-11c with the ECO, commit 5945b8a |
| Power on the workload (estimate) | none set | 89.17 mW at TT | sign-off run on route-11c with the ECO, commit 5945b8a |
| Idle power (estimate) | at most 15 % of the workload's | 8.52 % of the standard cells' power (1.937 of 22.730 mW) | `make idle-power` on route-11c with the ECO, commit 5945b8a |
| Scan shift through every chain | 16 chains | 16 of 16, 9,784 flops | `make scan-shift` on route-11c with the ECO, commit 5945b8a |
| SLVT share | at most 32 % of cells | 10.42 % of 55,137 | `scripts/slvt_share.tcl` on route-11c with the ECO, commit 5945b8a |
| Mutants caught | 85 % and 70 % | 27 of 30 and 19 of 20 | sign-off run on route-11c with the ECO, commit 5945b8a |
| Coverage, lines and branches | 90 % | 100 % lines, 226 of 227 branches | sign-off run on route-11c with the ECO, commit 5945b8a |
| No control output unknown after reset | none | none | `make xcheck`, CI dry run of commit 391bae7 |
| Writes visible after busy falls or after B | every case | 8 of 8 cases | bench `test=visibility`, CI dry run of commit 391bae7 |

### Final revision

The final revision's RTL, bench cases and run list are in
`eco/multicast.patch`, which `make mc-src` applies to a copy of commit
7843cb7. Its function checks run in CI. It was placed and routed globally in
the base's outline and pins (`runs/mc_place_01.rst`), and again in route-11's
floorplan settings (`runs/mc_place_02.rst`), and is not yet routed in detail
or signed off. The review of the change added rows R17 and R18 to
`doc/design_review.rst`, and both are fixed. The placement runs used the
patch from before the R18 fix, which clears the waiting-read mark at window
entry and takes 1,231 cells off the first synthesis.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core requests accepted per cycle, workload | at least 3.5 | 3.910 | `make mc-bench`, CI dry run of commit 391bae7 |
| Unloaded read latency | at most 6 cycles | 5 | `make mc-bench`, CI dry run of commit 391bae7 |
| SRAM reads saved by multicast, shared-weight phase | none set | 384 | `make mc-bench` |
| Every run at depths 1 to 3 | pass | 33 of 33 | `make mc-depths` on the RTL and bench code of commit eb80538 |
| Mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | function sign-off of the final revision, commit eb80538 |
| Coverage, lines and branches | 90 % | 100 % of 605 lines, 244 of 245 branches | function sign-off of the final revision, commit eb80538 |
| Cells at the first synthesis | about 8 % over the base | 43,701 (44,932 before the R18 fix; base 45,569) | `make mc-synth`, commit eb80538 |
| Cells and utilization at global placement | near 47 % | 44,112 cells, 42.17 % (mc-place-01: 44,507, 43.01 %) | mc-place-02, commit e6df175 |
| Global route in the base's outline and pins | no overflow | 0, setup +14.7 ps, hold +8.4 ps (196 with the platform's 25 % reserve) | mc-place-02, commit e6df175 |

The planned growth did not appear: each read's tag stays at its port instead
of travelling through the bank, which took the bank controllers' tag flops
out, and no logic is added to reach a size (`signoff/pending`, row
`mc_utilization`).

The bank and queue macros have typical-only Liberty views, so every timing
and power figure that passes through them is an estimate.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutants and coverage under `signoff`, the four-state reset check, the flow through global placement with its checks, `signoff --early` and the scan shift check, then the final revision's function checks and the early sign-off of its netlist |
| `make bench` | The bench under `signoff` (Verilator) |
| `make depths` | Every bench run at window depths 1 and 3, on a build-time copy of the top |
| `make synth`, `make floorplan`, `make place` | Synthesis and the placement stages, each saving a database in `build/l2x_slice/` |
| `make xcheck` | Four-state reset check of the RTL in Icarus (`make xcheck-selftest` shows it failing on a planted fault) |
| `make flow-reports` | Utilization, SLVT share, worst paths by group, region densities, a trial global route and the placement picture |
| `make cts`, `make route`, `make eco`, `make finish`, `make gds`, `make views` | Clock tree, routing, repair on the extracted route with the changes routed again, fill, stream and hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, pin order and run table (`ROUTE_FROM_GRT=1` restarts from the saved global route, and routes it again in full if it overflows; `GRT_ONLY=1` stops after global route; `ROUTE_PASSES=N` bounds the router's passes, in the ECO too; `ROUTE_THREADS` sets its threads; `ECO_SKIP=1` passes a trial route through the ECO unchanged, `ECO_NO_ROUTE=1` stops it before its route; its extraction runs in a session of its own, `flow/extract.tcl`) |
| `make clock-report`, `make clock-report-final` | Skew and insertion delay per corner, after the tree and on the final layout |
| `make layout-image`, `make ir-image` | Pictures of the final stream (macros, regions, M5 to M7 wiring) and of the static drop of VDD from the sign-off run |
| `make lef-compare` | Compares the two revisions' abstracts: outline, pin names, layers and places (`make lef-compare-selftest` shows it failing on a moved pin) |
| `make visibility-selftest` | The write-visibility run on two planted faults, each of which must fail it |
| `make signoff` | Both revisions, the base first: every stage to GDS and the views, the whole `signoff run` with `--record`, then every own check on the final layout (`make signoff-base` and `make mc-signoff` run one revision each); it fails at the end if any check failed |
| `make scan-shift`, `make idle-power` | Scan shift through every chain, and idle against workload power (each with a `-selftest` target that plants a fault) |
| `make model` | The Murphi ordering models (outside CI; needs the `rumur` package) |
| `make mc-src`, `make mc-bench`, `make mc-depths`, `make mc-bench-selftest`, `make mc-synth`, `make mc-ci` | The final revision: the patched copy of the frozen tree in `build/mc/src`, its bench under `signoff`, its run list at depths 1 to 3, its planted faults, its synthesis, and its CI checks |
| `make mc-layout`, `make mc-gds`, `make mc-views` | The final revision's layout by the base's stage scripts in `build/l2x_slice_mc`, with the pin placement of the base revision's views: to the repaired placement, to the stream, and its hand-off views |

`build/` is a scratch folder and is never committed. Each stage restarts from
the previous stage's database.

## Tools

The project needs the machine's `signoff` command (the sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD and OpenROAD-flow-scripts (synthesis
only), Yosys, Verilator, Icarus Verilog, KLayout and the ASAP7 kit, `git` and
`patch` for the final revision's copy, and `rumur` for the ordering models.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and budgets.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/ordering.rst`: the ordering models.
- `doc/verification.rst`: the bench's runs, the own scripts, the final revision's cases and the known gaps.
- `doc/integration.rst`: both revisions' outline, pins, views, clock, reset, power and test hookup for the top level.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.
