# Tournus-L2X slice

Tournus-L2X is one shared-L2 tensor slice of a smartphone NPU in the ASAP7
kit. It holds 32 KB in eight word-interleaved banks of 256 x 128 bits
(`fakeram_256x128`), serves four NPU cores through stride walkers and the NoC
DMA through an AXI4 slave, and runs on one clock, `clk_l2`, at 850 MHz. Eight
age-ordered bank arbiters grant one request per bank per cycle from five
request windows, and two 128-bit crossbars move data between the five ports
and the eight banks. Four `fakeregfile_64x64` macros hold the walkers'
pending-request queues.

![Routed slice, M3 and M4, run route-08 (one detailed-routing pass, not clean)](doc/images/layout.png)

The design is flat. The base revision ships first. The final revision (weight
multicast) will be applied as a patch in `eco/` and laid out in the same
outline and pins.

## Status

RTL freeze of the base revision is at commit 7843cb7. After freeze an RTL
change needs a reason from a report, a review or a failing test. The outline is frozen at an upright 2:1 die of
122.58 x 245.16 um (30,051.7 um2), with a core of 120.42 x 243.0 um that
gives 42.9 % utilization at global placement.

The base revision is not signed off. Its first whole sign-off run, both
modes at every corner, is recorded in `runs/signoff.csv` (`runs/signoff.rst`):
`SIGNOFF FAIL`, 22 checks passed; clocks and electrical failed; routing,
DRC, LVS and slack stay open in `signoff/pending`. It ran inside
`ECO_SKIP=1 make signoff`, end to end from the saved global route, on the
layout of run route-08 (the commit that adds `runs/route_06.rst`), whose
detailed route was stopped after its first pass. That layout is dirty, and
every miss below stands in `signoff/pending` with its figure and cause. It
is not a hand-off.

Detailed routing is the open item. The router's first pass leaves about
50,000 markers, and later passes run slower than the first, so no run has
reached a clean route. Cell padding (runs route-04 to route-08) did not cut
the markers. Most lie on M2, spread evenly: the cells' pin access. A third
of those on M3 lie over the M5 straps, where 10,897 via stacks join the M2
rails to the straps (`runs/route_06.rst`). A trial that halved those
stacks (M5 and M6 straps at 10.8 um, `STRAP_PITCH`) and kept 40 % of M2 at
global route left 42,439 markers after the first pass, 15.6 % fewer, still
mostly pin access on M2 (`runs/route_09.rst`); its static drop was not
checked, and the committed settings keep the 5.4 um pitch.

The ECO stage (`make eco`, `flow/eco.tcl`) repairs slew, capacitance, setup
and hold on the extracted route and adds repeaters on long clock leaves. In
a trial on route-08's layout its repair took setup from -27.4 to +6.3 ps and
hold from -5.9 to +5.1 ps, inserted 159 buffers on 102 slew misses, and
took the worst register clock slew at SS from 134.6 to 72.0 ps (new nets
without wire load), but its route of the changes stopped on DRT-1231, a pin
without access point on an unchanged register. These figures are not on the
signed layout.

The design is flat, with one level, so there is no hierarchy to time flat.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core requests accepted per cycle, workload | at least 3.5 | 3.910 | bench `test=workload`, depth 2 |
| Unloaded read latency | at most 6 cycles | 5 | bench `test=latency` |
| Cells, scan netlist at global placement | about 48,000 | 44,881 (WINDOW_DEPTH 2) | run route-04 (placement of route-06 and route-08) |
| Utilization at global placement | 43 % at freeze | 42.33 % (7,234.3 um2 of cells) | run route-04 |
| Outline | upright 2:1 | die 122.58 x 245.16 um | `flow/floorplan_inputs.tcl` |
| SLVT share | at most 32 % of cells | 6.57 % of 57,191 (final database) | run route-08 |
| Clock skew, registers only, after the tree | at most 80 ps | 52.9 ps SS, 65.9 ps FF (placement parasitics, tree of run full-01; not reported for route-04's tree) | run full-01, `make clock-report` |
| Setup and hold after the tree | no violation | +4.8 ps and +9.7 ps, 6,252 hold buffers (placement parasitics) | run route-04 (tree of route-06 and route-08) |
| Global route overflow | none | 0 (after a second route in full) | run route-06 |
| Setup and hold at global route | no violation | +11.3 ps and +2.9 ps (global-route parasitics) | run route-06 |
| Detailed route | no marker | 41,403 router markers, 10,292 shorts after one pass (not finished) | run route-08, sign-off run |
| Setup and hold, extracted, every mode and corner | no violation | setup -27.4 ps (func SS, 5 endpoints), hold -5.9 ps (func and shift FF, 3 endpoints) | run route-08, sign-off run |
| Slew | at most 320 ps | 377 pins over at SS, worst 437 ps | run route-08, sign-off run |
| Capacitance | Liberty's limits | one pin over, 24.9 fF against 23.04 fF | run route-08, sign-off run |
| Clock slew at registers | at most 60 ps | 89 of 9,784 pins over at TT, worst 132.3 ps | run route-08, sign-off run |
| Port registers' clock arrival | within 5 % of the period (58.8 ps) of the mean | reset synchronizer 75.8 ps after it at SS, 87.5 ps at FF | run route-08, sign-off run |
| Clock skew on the extracted layout | at most 80 ps | 110.8 ps SS, 116.8 ps FF (latest register: the reset synchronizer behind a 160.7 ps leaf buffer) | run route-08, `make clock-report-final` |
| Equivalence, netlist to synthesis and to RTL | proved | proved (scan_en 0) | run route-08, sign-off run |
| Gate-level simulation, both netlists | every run | 20 of 20 items | run route-08, sign-off run |
| Power on the workload (estimate) | none set | 90.06 mW at TT | run route-08, sign-off run |
| Static IR drop (estimate) | at most 3 % | 1.764 % VDD, 1.340 % VSS | run route-08, sign-off run |
| LVS | clean | 2,000 shorts | run route-08, sign-off run |
| DRC, beyond a stock block's classes | none | on 65 of 325 windows: M4 bends 528, M4 spacing 497 and 446, M5 spacing 100 and more | run route-08, sign-off run |
| Mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | run route-08, sign-off run |
| Coverage, lines and branches | 90 % | 100 % lines, 226 of 227 branches | `make coverage` |
| No control output unknown after reset | none | none | `make xcheck` |
| Writes visible after busy falls or after B | every case | 8 of 8 cases | bench `test=visibility` |
| Scan shift through every chain | 16 chains | 16 of 16, 9,784 flops | `make scan-shift` on route-08's final database |
| Idle power (estimate: final netlist with its tree and extracted wires, TT) | at most 15 % of the workload's | 8.10 % (1.925 of 23.749 mW) | `make idle-power` on route-08's final database |

The bank and queue macros have typical-only Liberty views, so every timing
and power figure that passes through them is an estimate. Open items are
listed in `signoff/pending` with their figures and causes.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutants and coverage under `signoff`, the four-state reset check, then the flow through global placement with its checks, `signoff --early` and the scan shift check |
| `make bench` | The bench under `signoff` (Verilator) |
| `make depths` | Every bench run at window depths 1 and 3, on a build-time copy of the top |
| `make synth`, `make floorplan`, `make place` | Synthesis and the placement stages, each saving a database in `build/l2x_slice/` |
| `make xcheck` | Four-state reset check of the RTL in Icarus (`make xcheck-selftest` shows it failing on a planted fault) |
| `make flow-reports` | Utilization, SLVT share, worst paths by group, region densities, a trial global route and the placement picture |
| `make cts`, `make route`, `make eco`, `make finish`, `make gds`, `make views` | Clock tree, routing, repair on the extracted route with the changes routed again, fill, stream and hand-off views (`ROUTE_FROM_GRT=1` restarts from the saved global route, and routes it again in full if it overflows; `ROUTE_PASSES=N` bounds the router's passes, in the ECO too; `ROUTE_THREADS` sets its threads; `ECO_SKIP=1` passes a trial route through the ECO unchanged) |
| `make clock-report`, `make clock-report-final` | Skew and insertion delay per corner, after the tree and on the final layout |
| `make layout-image` | Picture of M2 to M7 of the final stream |
| `make visibility-selftest` | The write-visibility run on two planted faults, each of which must fail it |
| `make signoff` | Every stage to GDS and the views, the whole `signoff run` with `--record`, then every own check on the final layout; it fails at the end if any check failed |
| `make scan-shift`, `make idle-power` | Scan shift through every chain, and idle against workload power (each with a `-selftest` target that plants a fault) |
| `make model` | The Murphi ordering models (outside CI; needs the `rumur` package) |

`build/` is a scratch folder and is never committed. Each stage restarts from
the previous stage's database.

## Tools

The project needs the machine's `signoff` command (the sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD and OpenROAD-flow-scripts (synthesis
only), Yosys, Verilator, Icarus Verilog, KLayout and the ASAP7 kit, and
`rumur` for the ordering models.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and budgets.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/ordering.rst`: the ordering models.
- `doc/verification.rst`: the bench's runs, the own scripts, the planned final-revision cases and the known gaps.
- `doc/integration.rst`: outline, pins, clock, reset, power and test hookup for the top level.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.
