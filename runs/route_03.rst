route-03: one detailed pass, stream and first sign-off
======================================================

Detailed routing of run full-01's global route, bounded to the router's
first pass: ``ROUTE_FROM_GRT=1 ROUTE_PASSES=0 make route ROUTE_THREADS=12``,
then ``make finish gds views``. With ``-droute_end_iter 0`` the router stops
after the first pass and saves the database, markers and all. It took 54
minutes on 12 threads, and the result equals the first pass of runs full-01
and route-02:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47639.
   antenna repair rounds: 0, nets in violation: 0
   detailed route: 47639 violations
   saved build/l2x_slice/5_2_route.odb

``doc/images/layout.png`` shows M3 and M4 of its GDS (``make layout-image``):
the west strip, the two bank rows with their channels, and the spine between
them.

This is a dirty layout. It exists so that the stream, the hand-off views and
the sign-off checks can run and show every class of miss. It is not a
candidate for hand-off.

Markers
-------

The router's report holds 39,296 marker entries (its own total of 47,639
counts some markers under several rules). ``scripts/drc_summary.py``:

.. code-block:: text

   markers by type and layer:
         6491  Lef58EolKeepOut                  M2
         4304  Short                            M2
         3792  Metal Spacing                    M3
         2540  Short                            M3
         2398  Recheck                          M2
         2111  Lef58SpacingEndOfLine            M2
         1739  Recheck                          M3
         1668  Lef58EolKeepOut                  M3
   busiest 20 um bins (x0, y0 in um):
         1821  at (80, 120)
         1686  at (100, 120)
         1660  at (80, 0)
         1455  at (40, 120)
         1442  at (40, 100)
         1402  at (80, 140)

The spine runs from y = 95 to 150 um, so most of the busiest bins lie in it,
over the windows, arbiters and both crossbars, and in the west strip beside
it (x = 0 to 30 um). The bin at (80, 0) is the south band under the east bank
pair, where core 3's port registers and write-data buffers sit. Bank rows and
channels are quieter. The markers are pin-access and spacing misses on M2 and
M3 among densely placed cells, not overflow, which the global route did not
show: its M2 and M3 use was 49 % and 64 % over the die.

Timing on the extracted layout
------------------------------

``make finish`` extracts the routed wires (shorts included) and times both
corners:

.. code-block:: text

   final: setup WNS -46.9 ps, TNS -139.1 ps
   final: hold WNS -0.8 ps, TNS -0.8 ps

.. code-block:: text

   Startpoint: u_spine.port[1].u_window.oldest[0]$_SDFF_PN0_
   Endpoint: _74927_ (rising clock gating-check end-point clocked by clk_l2)
    13   16.39  159.67  134.10  562.48 v u_spine.port[1].u_window.oldest[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     7   10.50   98.74   75.08  904.47 v _41749_/Y (OR5x1_ASAP7_75t_SL)
     6   25.79  214.01  144.03 1048.50 v _49062_/Y (OR4x1_ASAP7_75t_SL)
     1   17.19  190.10   85.48 1376.39 ^ _73966_/Y (OR4x1_ASAP7_75t_SL)
                195.26   18.11 1394.49 ^ _74927_/ENA (ICGx2_ASAP7_75t_L)
                               1347.64   data required time
                                -46.86   slack (VIOLATED)

The worst setup path (slow corner) runs from ``u_spine.port[1].u_window.oldest[0]``
through the bank grant logic to the enable of a fine clock gate in bank
controller 2 (gating check), as at global route, where it had +10.0 ps. The
worst hold path (fast corner) runs from a window's write-data register to a
bank request register. 418 pins exceed the 320 ps slew limit, the worst at
404.5 ps on the scan-enable fan-out into bank controller 4's request
registers. No capacitance or fanout limit is exceeded.

Skew on the extracted layout (``make clock-report-final``): 69.8 ps at the
slow corner (limit 80), insertion 447.2 ps mean.

Sign-off checks
---------------

The sign-off checks ran on this layout in three groups at once, each with its
own output folder, 4 threads each:

* ``signoff run signoff/l2x_slice.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
* ``--only size,structure,crossings,placement,macros,grid,routing,antenna,power,ir``
* ``--only drc,lvs,equiv,rtl,gatesim``

The function checks (lock, design, bench, coverage, mutants) passed on commit
92c6ea0 in the CI run of the same day. This is not one whole ``signoff run``,
so nothing was recorded in ``runs/signoff.csv``.

============  ======  ==============================================================
Check         Result  Figure
============  ======  ==============================================================
size          pass    39,521 logic cells of the 96,000 allowed
structure     pass    61 unread inputs and 2 constant outputs, each listed
crossings     pass    one clock domain
placement     pass
macros        pass
grid          pass
power         pass    89.13 mW on the workload, 70.39 mW of it macros (estimate)
ir            pass    1.38 % on VDD and 1.34 % on VSS (limit 3 %), at core 3's queue
antenna       N/A     the kit has no antenna rules
routing       fail    39,870 router markers and 7,868 shorts
lvs           fail    1,955 shorts
equiv         pass    final netlist equal to the synthesized one (scan_en 0)
rtl           pass    final netlist equal to the RTL (scan_en 0)
gatesim       pass    20 of 20 items, both netlists
corners       pass
parasitics    pass
slack         fail    setup -46.9 ps func SS; hold -0.8 ps func and shift FF
electrical    fail    384 slew misses at SS (116 at TT, 147 at FF), worst 402 ps
clocks        fail    clock slew at TT over 60 ps at 134 of 9,784 register clock
                      pins, worst 132.6 ps at ``u_core0.u_decoder.held_data[12]``
sdc           pass
constrained   pass
exceptions    pass    2 exceptions, each with its reason
drc           fail    19 rule classes that stock blocks do not break, on 65 of 325
                      windows: M4 bends (388), M4 spacing (468 and 290), V4 spacing
                      (230) and more; 35,254 markers in 17 classes that stock blocks
                      break too are not judged
============  ======  ==============================================================

The drop map of VDD was drawn by ``scripts/ir_map.py`` from the ir check's
voltage table (the picture now in the README is a later run's). The worst point, 9.64 mV, lies at core 3's
queue macro in the west strip.

The routing, DRC and LVS misses are the router's unfinished markers. The
setup path was already the tightest at global route (+10.0 ps), and the
fast-corner skew, 65.9 ps after the tree on placement parasitics, reached the
limit here (80.0 ps from the own clock report, which fails at the limit). Each miss stands in ``signoff/pending``. The power and IR figures
rest on the macros' typical-only views and the stated macro powers, so they
are estimates.
