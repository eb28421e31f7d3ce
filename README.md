# Tournus-L2X slice

Tournus-L2X is one shared-L2 tensor slice of a smartphone NPU in the ASAP7
kit. It holds 32 KB in eight word-interleaved banks of 256 x 128 bits
(`fakeram_256x128`), serves four NPU cores through stride walkers and the NoC
DMA through an AXI4 slave, and runs on one clock, `clk_l2`, at 850 MHz. Eight
age-ordered bank arbiters grant one request per bank per cycle from five
request windows, and two 128-bit crossbars move data between the five ports
and the eight banks. Four `fakeregfile_64x64` macros hold the walkers'
pending-request queues.

![Routed slice of run clean-01 after the ECO stage (no router marker, SIGNOFF PASS): bank and queue macros, channels, spine and the M5 to M7 wiring](doc/images/layout.png)

The design is flat. It ships in two revisions in the same outline and pins:
the base revision, built from the frozen RTL, and the final revision, which
adds weight multicast as a patch to that RTL (`eco/multicast.patch`).

## Status

Release 1.0 holds both revisions. Each ended `SIGNOFF PASS` in its whole
sign-off run, with every own check passing, though `make signoff` has not
yet built and checked both in one invocation from a clean checkout. Release
notes: `doc/release_1.0.rst`.

- Base revision: `make signoff-base` built every stage from an empty build
  folder to the GDS and the hand-off views at commit 1838c8b (run clean-01,
  `runs/clean_01.rst`). Its whole `signoff run`, both modes at every
  corner, ended `SIGNOFF PASS` with 28 checks passed, and every own check on
  its final layout passed.
- Final revision: laid out from an empty build folder to global route in
  run mc-route-02, then routed, repaired, streamed and signed off from that
  saved global route by `make mc-signoff` at commit 1bf6884, whose flow code
  equals 1838c8b's (run mc-route-03, `runs/mc_route_03.rst`). Its whole
  `signoff run` ended `SIGNOFF PASS` with 29 checks passed, the [frozen]
  table among them, and every own check passed, the comparison of its
  abstract with the base's included.
- `signoff run --release` passed on both final layouts (`runs/signoff.rst`).
- The sign-off size check allows 72,000 synthesized logic cells, buffers
  and ties aside: 1.5 times the planned 48,000 that the sign-off limits
  hold. Run size-01 (`runs/size_01.rst`, commit be45c7e) counted 39,521
  in the base's netlist of 45,557 cells and 38,200 in the final
  revision's of 43,689, and both passed.

Still open: `make signoff` has not run in one invocation from a clean
checkout (the two halves above ran with the same flow code), and from
measured stage times it would take about 8.7 hours on the machine of
mc-route-04 and 6.3 at clean-01's speed, against the aim of 4.5; the
final revision's utilization stays at 42.24 % against the plan's near 47 %
(`signoff/pending`, row `mc_utilization`). Figures below name their run
(records in `runs/`) and the commit that holds them.

Since release 1.0 the flow has changed as follows. Run mc-route-04
(`runs/mc_route_04.rst`, commit e5636a3's flow) took both revisions with
these changes to `SIGNOFF PASS` from saved routes, each made without the
router's third pass: the base from route-12's route, its ECO stage run
again with the change below (eco-12b: `SIGNOFF PASS l2x_slice`, 29 passed,
setup +3.7 ps, hold +2.4 ps, skew 64.9 ps), and the final revision from
its own (`SIGNOFF PASS l2x_slice_mc`, 29 passed, setup +5.4 ps, hold
+1.8 ps, skew 72.3 ps), with every own check and self-test passing. The
base's sign-off run was started by hand beside the final revision's, since
make runs the two one after the other. That run was not one `make signoff`
from a clean checkout, and its layouts are not a release.

- The route and ECO stages run the router with a heap trim thread
  (`flow/trim`, run route-probe-04, `runs/route_probe_04.rst`, commit
  7bbe38d's stages). The router frees each group of windows' workers when
  the group ends, but the C library kept those pages resident: the
  untrimmed route stayed at 20 to 21 GB between groups and peaked at
  26.6 GB (route-12). Trimmed every 20 s, the base's route of route-12's
  global route fell to 2 to 6 GB between groups and after the every-net
  passes and peaked at 22.97 GB, with the same markers after every one of
  its seven passes (39,193 / 11,051 / 1,030 / 168 / 75 / 22 / 1), so two
  routes of one saved global route at 12 threads repeat exactly. It took
  2 h 40 min alone on this machine (route-12: 3 h 02 min beside other
  jobs). The group-end peaks are live data, so two routes side by side
  (about 45 GB) still do not fit and `make signoff` keeps them one after
  the other; the stages beside a route now have about 40 GB of room for
  most of its time. The router's sixth pass ran on one thread for 16.6 min
  (route-12: 21.9), 75 markers to 22; the windows that hold it were not
  read.
- `make signoff` runs the two revisions in two lanes of one make run, with
  the final revision's front end beside the base's detailed route and the
  base's views, sign-off run and checks beside the final revision's route,
  and records every stage's wall time and peak memory. The detailed route
  is a stage of its own that always starts from the saved global route.
  From this machine's stage times in route-12 and mc-route-04 (front ends
  51 min side by side, routes of 3 h 02 min and 2 h 43 min one after the
  other, ECO stages of 34 and 31 min, the final revision's views, sign-off
  run and checks about an hour after its ECO), the two lanes would take
  about 8.7 hours on this machine and about 6.3 at clean-01's speed,
  against the aim of 4.5, so `make signoff` has not been run in this form.
- The router's memory (runs route-probe-01 to -03): each pass sorts its
  windows into four interleaved groups, and every worker of a group keeps
  its nets until the whole group is routed, so the memory follows the die
  and not the thread count (23 to 27 GB at the peak); each worker holds a
  margin of 2 um round its window of 4 um, four times the window's area.
  A window of 14 gcells in place of 7 halved the first group's memory
  (8.1 against 14.2 GB) and left 19 % fewer markers, but took twice the
  processor time (`runs/route_probe_03.rst`). Memory is not the only bound
  on two routes side by side: route-12's passes took 27 processor-hours
  and mc-route-04's 28, which on 15 cores is 3.6 hours of routing alone.
  A 10 % reserve on M4 to M7 takes 15 % of the first pass's markers away
  (route-probe-01) but is unfit for the release flow: the final revision's
  global route at 10 and 20 % left hold misses of 150 to 350 ps that
  repair did not move (route-probe-02). The committed reserve is
  unchanged.
- The detailed route leaves out the router's third pass
  (`ROUTE_SCHEDULE=skip3` in `flow/route.tcl`: the router's own rows 0, 1,
  3 to 7, stepped one pass at a time); it is the default since both
  revisions were signed off with it. The base's route (route-12,
  `runs/route_12.rst`) left 39,193 / 11,051 / 1,030 / 168 / 75 /
  22 / 1 markers in 3 h 02 min at a peak of 26.6 GB, the final revision's
  (mc-route-04) 38,146 / 11,114 / 729 / 106 / 10 / 8 / 8 in 2 h 43 min at
  26.2 GB, on a machine 1.4 times slower than clean-01's; the first two
  passes repeat earlier runs exactly, and each route ends with fewer
  markers than the router's own schedule left (21 and 12). The saving is
  estimated at about 22 minutes a route at clean-01's speed.
- The ECO stage takes out the clock stage's delay buffer in front of a
  clock leaf that it repeats (`flow/eco.tcl`). On route-12's layout the
  leaf `clknet_4_10__leaf__39720_` got three repeaters behind its delay
  buffer, and `make clock-report-final` failed with 87.4 ps of skew at SS
  (limit 80), the repeaters' registers last at up to 410.2 ps, though
  that layout's sign-off run passed. With the delay buffer taken out, the
  same route's skew reads 64.9 ps at SS and 63.9 ps at FF (eco-12b,
  `runs/mc_route_04.rst`).
- The clock stage names the tree builder's long-wire repeater
  `clkbuf_repeat_*`, and the clock report fails on any register behind a
  cell that is not the tree's (`runs/clock_path_01.rst`). Release 1.0's
  layouts carry the old name (`wire11771` in the base, `wire9490` in the
  final revision); the base's clock stage, run again, gives the same
  figures with the new name.
- `make ci` also runs the ordering models, and ends with a count of the
  steps that passed and failed. A dry run from a clean clone of commit
  e5636a3 with an empty HOME printed `ci: 4 passed (ci-function ci-flow
  mc-ci model), 0 failed` after 58 minutes on 3 cores, beside the ECO
  stage of mc-route-04.
- The base's setup margin of +3.7 ps (eco-12b) against release 1.0's
  +15.3 ps is where the ECO stage's repair stops, not a design change: the
  stage repairs to 5 ps in its own estimate and reached +6.8 ps here and
  +7.4 ps in clean-01, and sign-off's extraction read 3.1 ps less here and
  7.9 ps more there. The path, a window's oldest flag to a bank
  controller's clock gate, loses 141.7 ps of clock to the tree, the
  launching register behind six balancing buffers (`runs/mc_route_04.rst`,
  "Setup margin of the base").
- Listed, not fixed, after three readings: release 1.0's base ECO stage
  stopped its first route with DRT-1231 on
  `u_core0.u_write_buffer.slot1[110]`, and the stage depends on its retry.
  The router raises it when a wire reaches a pin in the window being
  routed and none of the pin's access points lies in that window. The
  pin's access points before the ECO (route-probe-01), the clock nets'
  non-default rules that the ECO takes off (381 pin-access classes with
  and without them) and pin access found with the routed wires in place
  (no unchanged cell's pin lost an access point, `ECO_ACCESS=check`) gave
  no cause (`runs/route_12.rst`). Best figure: the first attempt routed
  on every layout made since, R20 of route-probe-02, route-12 twice and
  mc-route-04 for both revisions (0 markers in 23 to 33 minutes).

RTL freeze of the base revision is at commit 7843cb7. After freeze an RTL
change needs a reason from a report, a review or a failing test. The outline
is frozen at an upright 2:1 die of 122.58 x 245.16 um (30,051.7 um2), with a
core of 120.42 x 243.0 um. Both figures are goals of the locked limits.

### Base revision

Run clean-01 is `make signoff-base` from an empty build folder, started at
11:15 and ended at 15:49 on this machine's 15 cores: 27 minutes to
global route, 2 hours 31 minutes of detailed routing on 12 threads (seven
passes, 21 markers left at channel B1's mouth into the spine and near
x 56 um, y 139 um), 36 minutes for the ECO stage, then finish, GDS and
views, 20 minutes of sign-off and about half an hour of own checks. Its
floorplan and settings are route-11's (`runs/route_11.rst`: partial
blockages over the core bands at global placement, BUFx16f as the tree's
root buffer, a 35 % slew margin at global route), and every figure up to
global route repeats route-11b's.

The ECO stage repairs on the extracted route and routes what it changed.
It added three repeaters to the one clock leaf that read over 55 ps of
slew at SS, and 12 buffers and 8 resized cells that took setup from -44.7 ps
to +7.4 ps in its own estimate. Its route stopped once with DRT-1231 on an
untouched register in core 0's write buffer, as in the first attempt of
run eco-11c-03; the stage's second attempt routed that register's nets afresh
and reached no marker in six passes and 15 minutes, clearing the detailed
route's 21 as well.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core requests accepted per cycle, workload | at least 3.5 | 3.910 | sign-off run of clean-01, commit 1838c8b |
| Unloaded read latency | at most 6 cycles | 5 | sign-off run of clean-01, commit 1838c8b |
| Cells, scan netlist at global placement | about 48,000 | 44,609 (WINDOW_DEPTH 2) | `scripts/utilization.tcl` in clean-01, commit 1838c8b |
| Utilization at global placement | 43 % at freeze | 42.17 % (7,207.3 um2 of cells) | `scripts/utilization.tcl` in clean-01, commit 1838c8b |
| Outline | upright 2:1, 30,040 to 30,060 um2 | die 122.58 x 245.16 um, 30,051.7 um2 | sign-off run of clean-01 (goals), commit 1838c8b |
| Hold buffers after the tree | none set | 4,388 | clean-01, commit 1838c8b |
| Clock skew, registers, after the tree | at most 80 ps | 70.7 ps SS, 54.7 ps FF (placement parasitics) | `make clock-report` on clean-01's tree database, commit 1838c8b (equal to route-11b's) |
| Port registers' clock arrival after the tree | within 58.8 ps of the mean | 39.8 ps SS, 35.2 ps FF (placement parasitics) | `make clock-report` on clean-01's tree database, commit 1838c8b (equal to route-11b's) |
| Global route overflow | none | 0 (300 with the platform's 25 % reserve, route-11b) | clean-01, commit 1838c8b |
| Setup and hold at global route | no violation | +12.9 ps and +8.1 ps | clean-01, commit 1838c8b |
| Detailed route | no marker | none after the ECO's route (the route's own seven passes: 21) | clean-01, commit 1838c8b |
| Setup and hold, extracted, every mode and corner | no violation | setup +15.3 ps at func SS, hold +1.3 ps at FF | sign-off run of clean-01, commit 1838c8b |
| Slew and capacitance | at most 320 ps, Liberty's limits | no pin over (worst 282.7 ps at SS) | sign-off run of clean-01, commit 1838c8b |
| Clock slew at registers | at most 60 ps at TT | no pin over, worst 44.2 ps (route-11c with the ECO: 5 pins, 63.5 ps) | sign-off run of clean-01, commit 1838c8b |
| Port registers' clock arrival, extracted | within 58.8 ps of the mean | 34.6 ps at FF (own report: 33.7 ps SS, 35.8 ps FF) | sign-off run and `make clock-report-final` of clean-01, commit 1838c8b |
| Clock skew on the extracted layout | at most 80 ps | 74.2 ps SS, 61.6 ps FF | `make clock-report-final` in clean-01, commit 1838c8b |
| LVS and DRC | clean, no class beyond a stock block's | clean, no class beyond a stock block's (deck on 65 of 325 windows) | sign-off run of clean-01, commit 1838c8b |
| Static IR drop (estimate) | at most 3 % | 2.60 % VDD, 2.48 % VSS (straps at 10.8 um; map in `doc/images/ir_vdd.png`) | sign-off run of clean-01, commit 1838c8b |
| Power on the workload (estimate) | none set | 89.17 mW at TT | sign-off run of clean-01, commit 1838c8b |
| Idle power (estimate) | at most 15 % of the workload's | 8.51 % of the standard cells' power (1.934 of 22.727 mW) | `make idle-power` in clean-01, commit 1838c8b |
| Scan shift through every chain | 16 chains | 16 of 16, 9,784 flops | `make scan-shift` in clean-01, commit 1838c8b |
| SLVT share | at most 32 % of cells | 10.40 % of 55,141 | `scripts/slvt_share.tcl` in clean-01, commit 1838c8b |
| Mutants caught | 85 % and 70 % | 27 of 30 and 19 of 20 | sign-off run of clean-01, commit 1838c8b |
| Coverage, lines and branches | 90 % | 100 % lines, 226 of 227 branches | sign-off run of clean-01, commit 1838c8b |
| No control output unknown after reset | none | none | `make xcheck` in clean-01, commit 1838c8b |
| Writes visible after busy falls or after B | every case | 8 of 8 cases | sign-off run of clean-01 (bench), commit 1838c8b |

### Final revision

The final revision's RTL, bench cases and run list are in
`eco/multicast.patch`, which `make mc-src` applies to a copy of commit
7843cb7. Its function checks run in CI. `make mc-layout` lays it out by the
base's stage scripts in `build/l2x_slice_mc`, with the base's outline, macro
places and pins, and `make mc-signoff` takes it on to its views, its whole
sign-off and its own checks. Run mc-route-02 (`runs/mc_route_02.rst`) built
it from an empty build folder to global route, and run mc-route-03 went on
from that saved global route in 3 hours 22 minutes: 2 hours 8 minutes of
detailed routing (12 markers after seven passes, against the base's 21), an
ECO stage of 16 minutes whose first attempt routed 29 changed cells to no
marker, then views, sign-off and own checks. The review of the change added
rows R17 and R18 to `doc/design_review.rst`, and both are fixed. The R18 fix
clears the waiting-read mark at window entry and takes 1,231 cells off the
first synthesis.

![Routed final revision of run mc-route-03 after the ECO stage (SIGNOFF PASS), in the base's outline and pins](doc/images/layout_final.png)

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core requests accepted per cycle, workload | at least 3.5 | 3.910 | sign-off run of mc-route-03, commit 1bf6884 |
| Unloaded read latency | at most 6 cycles | 5 | sign-off run of mc-route-03, commit 1bf6884 |
| SRAM reads saved by multicast, shared-weight phase | none set | 384 | sign-off run of mc-route-03, commit 1bf6884 |
| Every run at depths 1 to 3 | pass | 33 of 33 | `make mc-depths` on the RTL and bench code of commit eb80538 |
| Mutants caught | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | sign-off run of mc-route-03, commit 1bf6884 |
| Coverage, lines and branches | 90 % | 100 % of 605 lines, 244 of 245 branches | sign-off run of mc-route-03, commit 1bf6884 |
| Cells at the first synthesis | about 8 % over the base | 43,701 (44,932 before the R18 fix; base 45,569) | `make mc-synth`, commit eb80538 |
| Cells and utilization at global placement | near 47 % | 42,994 cells, 42.24 % (before the R18 fix, mc-place-02: 44,112, 42.17 %) | `scripts/utilization.tcl` in mc-route-03, commit 1bf6884; `signoff/pending`, row `mc_utilization` |
| Outline, pins and pin order against the base's final database | no change | no change; the two abstracts have the same outline and 1,857 pins with the same layers and shapes | sign-off run ([frozen]) and `make lef-compare` of mc-route-03, commit 1bf6884 |
| Global route in the base's outline and pins | no overflow | 0, setup +9.3 ps, hold +9.8 ps (192 with the platform's 25 % reserve) | mc-route-02, commit 1838c8b |
| Detailed route | no marker | none after the ECO's route (the route's own seven passes: 12) | mc-route-03, commit 1bf6884 |
| Setup and hold, extracted, every mode and corner | no violation | setup +5.4 ps at func SS, hold +1.4 ps at FF | sign-off run of mc-route-03, commit 1bf6884 |
| Slew and capacitance | at most 320 ps, Liberty's limits | no pin over (worst 303.5 ps at SS) | sign-off run of mc-route-03, commit 1bf6884 |
| Clock slew at registers | at most 60 ps at TT | no pin over, worst 46.9 ps | sign-off run of mc-route-03, commit 1bf6884 |
| Port registers' clock arrival, extracted | within 58.8 ps of the mean | 40.0 ps at FF (own report: 39.5 ps SS, 41.4 ps FF) | sign-off run and `make clock-report-final` of mc-route-03, commit 1bf6884 |
| Clock skew after the tree | at most 80 ps | 69.8 ps SS, 61.2 ps FF (placement parasitics) | `make clock-report` on mc-route-02's tree database, commit 1bf6884 |
| Clock skew on the extracted layout | at most 80 ps | 74.6 ps SS, 64.3 ps FF | `make clock-report-final` in mc-route-03, commit 1bf6884 |
| LVS and DRC | clean, no class beyond a stock block's | clean, no class beyond a stock block's (deck on 65 of 325 windows) | sign-off run of mc-route-03, commit 1bf6884 |
| Static IR drop (estimate) | at most 3 % | 2.62 % VDD, 2.49 % VSS | sign-off run of mc-route-03, commit 1bf6884 |
| Power on the workload (estimate) | none set | 88.91 mW at TT | sign-off run of mc-route-03, commit 1bf6884 |
| Idle power (estimate) | at most 15 % of the workload's | 9.83 % of the standard cells' power (2.273 of 23.133 mW) | `make idle-power` in mc-route-03, commit 1bf6884 |
| Scan shift through every chain | 16 chains | 16 of 16, 9,767 flops | `make scan-shift` in mc-route-03, commit 1bf6884 |
| SLVT share | at most 32 % of cells | 9.09 % of 53,613 | `scripts/slvt_share.tcl` in mc-route-03, commit 1bf6884 |
| No control output unknown after reset | none | none | `make xcheck` in mc-route-03, commit 1bf6884 |

The planned growth did not appear: each read's tag stays at its port instead
of travelling through the bank, which took the bank controllers' tag flops
out, and no logic is added to reach a size (`signoff/pending`, row
`mc_utilization`).

The bank and queue macros have typical-only Liberty views, so every timing
and power figure that passes through them is an estimate.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutants and coverage under `signoff`, the four-state reset check, the flow through global placement with its checks, `signoff --early` and the scan shift check, then the final revision's function checks and the early sign-off of its netlist, then the ordering models (`make model`). Every step runs; the last line counts the steps that passed and names those that failed |
| `make bench` | The bench under `signoff` (Verilator) |
| `make depths` | Every bench run at window depths 1 and 3, on a build-time copy of the top |
| `make synth`, `make floorplan`, `make place` | Synthesis and the placement stages, each saving a database in `build/l2x_slice/` |
| `make xcheck` | Four-state reset check of the RTL in Icarus (`make xcheck-selftest` shows it failing on a planted fault) |
| `make flow-reports` | Utilization, SLVT share, worst paths by group, region densities, a trial global route and the placement picture |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish`, `make gds`, `make views` | Clock tree, global route with its repair (saved as `5_1_grt.odb`), detailed route from that saved database in a session of its own, repair on the extracted route with the changes routed again, fill, stream and hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, pin order and run table (`ROUTE_FROM_GRT=1` and `GRT_ONLY=1` select the half of `flow/route.tcl` that each stage runs; `GRT_ADJUSTMENTS` replaces the global route's reserve for a trial; the route leaves out the router's third pass by default, `ROUTE_SCHEDULE=router` runs the router's own schedule in one call and `ROUTE_SCHEDULE=drc` keeps the router's first pass and then routes only at the markers, a trial that was slower here (`runs/route_probe_01.rst`); `ROUTE_WINDOW_SIZES` sets the router's window for the first passes of a stepped schedule, a trial (`runs/route_probe_03.rst`); `ROUTE_PASSES=N` bounds the router's passes, in the ECO too; `ROUTE_THREADS` sets its threads; the route and ECO stages load the heap trim library of `flow/trim` (`make trim-check` and `make trim-selftest` prove it on a test program); `ECO_SKIP=1` passes a trial route through the ECO unchanged, `ECO_NO_ROUTE=1` stops it before its route; its extraction runs in a session of its own, `flow/extract.tcl`) |
| `make clock-report`, `make clock-report-final`, `make clock-report-selftest` | Skew and insertion delay per corner, after the tree and on the final layout; the report also traces every register's clock pin back to the clock port and fails on any cell that is not the tree's (the tree builder's `clkbuf_*` and `delaybuf_*`, the clock stage's `clkbuf_split_*`, `clkbuf_repeat_*`, `clock_delay_*` and `gate_delay_*`, the ECO stage's `clock_repeat_*`, and the clock gates). The self-test plants a plain buffer before one register and must see the report fail |
| `make layout-image`, `make ir-image` | Pictures of the final stream (macros, regions, M5 to M7 wiring) and of the static drop of VDD from the sign-off run |
| `make lef-compare` | Compares the two revisions' abstracts: outline, pin names, layers and places (`make lef-compare-selftest` shows it failing on a moved pin) |
| `make visibility-selftest` | The write-visibility run on two planted faults, each of which must fail it |
| `make signoff` | Both revisions in one make run of two lanes: every stage to GDS and the views, the whole `signoff run` with `--record`, then every own check on the final layout (`make signoff-base` and `make mc-signoff` run one revision each). The final revision's stages to global route run beside the base's detailed route (on `LANE_THREADS`, 3), its detailed route waits for the base's ECO stage, and the base's views, sign-off run and checks run beside it. It first runs `make trim-check`. Every stage's start, wall time and peak memory go to `build/backend/stages.txt`; the target fails at the end if either revision failed |
| `make scan-shift`, `make idle-power` | Scan shift through every chain, and idle against workload power (each with a `-selftest` target that plants a fault) |
| `make model` | The Murphi ordering models (the last step of `make ci`; needs the `rumur` package) |
| `make mc-src`, `make mc-bench`, `make mc-depths`, `make mc-bench-selftest`, `make mc-synth`, `make mc-ci` | The final revision: the patched copy of the frozen tree in `build/mc/src`, its bench under `signoff`, its run list at depths 1 to 3, its planted faults, its synthesis, and its CI checks |
| `make mc-layout`, `make mc-grt`, `make mc-gds`, `make mc-views`, `make mc-signoff` | The final revision's layout by the base's stage scripts in `build/l2x_slice_mc`, with the signal pins where the base revision's pins stage placed them (`build/l2x_slice/l2x_slice.pins.tcl`): to the repaired placement, to global route, to the stream (after the base's ECO stage), its hand-off views, and its whole sign-off with every own check and the comparison of the two abstracts |

`build/` is a scratch folder and is never committed. Each stage restarts from
the previous stage's database.

## Tools

The project needs the machine's `signoff` command (the sign-off; only
`SIGNOFF PASS` is signed off), OpenROAD and OpenROAD-flow-scripts (synthesis
only), Yosys, Verilator, Icarus Verilog, KLayout and the ASAP7 kit, `git` and
`patch` for the final revision's copy, `rumur` for the ordering models, and GCC for the router's heap trim library.

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and budgets.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/ordering.rst`: the ordering models.
- `doc/verification.rst`: the bench's runs, the own scripts, the final revision's cases and the known gaps.
- `doc/integration.rst`: both revisions' outline, pins, views, clock, reset, power and test hookup for the top level.
- `doc/release_1.0.rst`: what release 1.0 holds, its figures and its open items.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.
