# Tournus-L2X slice

Tournus-L2X is one shared-L2 tensor slice of a smartphone NPU in the ASAP7
kit. It holds 32 KB in eight word-interleaved banks of 256 x 128 bits
(`fakeram_256x128`), serves four NPU cores through stride walkers and the NoC
DMA through an AXI4 slave, and runs on one clock, `clk_l2`, at 850 MHz. Eight
age-ordered bank arbiters grant one request per bank per cycle from five
request windows, and two 128-bit crossbars move data between the five ports
and the eight banks. Four `fakeregfile_64x64` macros hold the walkers'
pending-request queues.

![Placed slice](doc/images/placement.png)

The design is flat. The base revision ships first. The final revision (weight
multicast) will be applied as a patch in `eco/` and laid out in the same
outline and pins.

## Status

The base revision's RTL, bench, ordering models and flow through placement
are in place, and the placed slice meets the clock at the slow corner. It is
not signed off: detailed routing (started from the clean global route, not
finished), the GDS, the hand-off views, the full sign-off run and RTL freeze
are open, and the outline is provisional until freeze. The figures below come from the
commits and runs named in `runs/` (placement at c52e4c0, clock tree at
52447f1).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core requests accepted per cycle, workload | at least 3.5 | 3.910 | bench `test=workload`, depth 2 |
| Unloaded read latency | at most 6 cycles | 5 | bench `test=latency` |
| Setup slack at SS, placed, ideal clock | at least -59 ps before the tree | +76.7 ps, TNS 0 | run place-01 |
| Cells, scan netlist at global placement | about 48,000 | 44,880 (WINDOW_DEPTH 2) | runs place-01, synth-depths |
| Utilization at global placement | 43 % at freeze | 44.3 % (provisional outline) | run place-01 |
| SLVT share | at most 32 % of cells | 7.2 % | run place-01 |
| Global route overflow | none | 0 (trial route at placement: 36) | runs grt-01, place-01 |
| Setup and hold at global route | no violation | +11.3 ps and +10.0 ps (global-route parasitics) | run grt-01 |
| Mutants caught | 26 of 30 and 14 of 20 | 26 of 30 and 15 of 20 | `make mutants` |
| Coverage, lines and branches | 90 % | 100 % lines, 226 of 227 branches | `make coverage` |
| No control output unknown after reset | none | none | `make xcheck` |
| Scan shift through every chain | 16 chains | 16 of 16, 9,784 flops | `make scan-shift` on 3_3_gpl |
| Clock skew, registers only | at most 80 ps | 54.3 ps SS, 48.2 ps FF (placement parasitics) | run cts-02 |
| Hold at SS and FF after the tree | no violation | +8.5 ps with 5,854 hold buffers (placement parasitics) | run cts-02 |
| Static IR drop | at most 3 % | open: not run | |
| Idle power (estimate: placed netlist, no tree, TT) | at most 15 % of the workload's | 3.93 % (0.546 of 13.886 mW) | `make idle-power` on 3_5_repair |
| DRC, LVS, antennas | clean | open: not routed | |

The bank and queue macros have typical-only Liberty views, so every timing
and power figure that passes through them is an estimate.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench and mutants under `signoff`, then the flow through global placement with its checks and `signoff --early` |
| `make bench` | The bench under `signoff` (Verilator) |
| `make depths` | Every bench run at window depths 1 and 3, on a build-time copy of the top |
| `make synth`, `make floorplan`, `make place` | Synthesis and the placement stages, each saving a database in `build/l2x_slice/` |
| `make xcheck` | Four-state reset check of the RTL in Icarus (`make xcheck-selftest` shows it failing on a planted fault) |
| `make flow-reports` | Utilization, SLVT share, worst paths by group, region densities, a trial global route and the placement picture |
| `make cts`, `make route`, `make finish`, `make gds`, `make views` | Clock tree, routing, fill, stream and hand-off views |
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
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.
