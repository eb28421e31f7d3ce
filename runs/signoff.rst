Sign-off runs
=============

``runs/signoff.csv`` holds the figures of the latest recorded run of each revision
(``l2x_slice`` and ``l2x_slice_mc``).

Sign-off run of mc-route-03 (final revision)
--------------------------------------------

The first whole ``signoff run`` of the final revision, both modes at every
corner, run by ``make mc-signoff`` (``signoff run signoff/l2x_slice_mc.toml
-j 8 --record``) at commit 1bf6884 on the layout that the same make run
routed, repaired and streamed (run mc-route-03, ``mc_route_03.rst``). It
took 18.7 minutes, from 19:28:33 to 19:47:15, and ended

.. code-block:: text

   SIGNOFF PASS l2x_slice_mc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The items nearest their limits:

.. code-block:: text

   setup/func/SS      0.005375 ns (at least 0), u_spine.port[0].u_window.valid[1]$_SDFF_PN0_/QN to _71311_/ENA
   hold/func/SS       0.019523 ns (at least 0), core1_cmd_data[1] to u_core1.u_decoder.held_data[1]$_DFFE_PP_/D
   hold/func/FF       0.001356 ns (at least 0), scan_in[11] to u_spine.pair[1].bank[3].u_bank_ctrl.read_data[73]$_DFFE_PP_/SI
   slew/func/TT       46.918 ps (at most 60), u_spine.port[3].u_window.slot[0].addr_q[2]$_DFFE_PP_/CLK; 0 of 9767 pins over
   port_skew/func/FF  0.039963 ns (at most 0.0588), u_core1.u_decoder.held_data[27]$_DFFE_PP_/CLK at 0.2579, mean 0.2179; 0 of 2578 port registers over
   slew/func/SS       0 pins over; worst u_spine.pair[3].bank[7].u_bank_ctrl.request_wdata[30]$_DFFE_PP_/SE 0.3035 ns (at most 0.32)
   drop/VDD           2.6171 % (at most 3), 18.3 mV at u_core1.u_queue.u_ram.u_macro (5.26, 191.904)
   drop/VSS           2.4884 % (at most 3), 17.4 mV at u_core1.u_queue.u_ram.u_macro (5.26, 191.904)
   routing            0 of 55189 signal nets open, 0 violations, 0 shorts
   lvs                0 shorts, 0 of 55191 nets open
   frozen             pins, pin order and outline: 0 changes
   power              88.91 mW on the run test=workload,multicast, mode func, corner TT

The [frozen] table compares the outline, the pins and the pin order with the
base revision's final database (clean-01), and finds no change. The drc
check ran its deck on 65 of the die's 325 windows (27,386 markers in 15
rules that stock blocks break too, not judged); the other windows were not
checked. The mutant survivors are the base's three in the same lines of the
patched RTL, and one in the control set.

Release runs
------------

``signoff run --release`` applies the release bars, under which no pending
row may stand for a check. It ran once on each final layout, without
``--record``, so its record check compared the figures with
``signoff.csv``:

.. code-block:: text

   signoff run signoff/l2x_slice.toml --release -j 3      18:13:58 to 18:58:01 (clean-01's layout)
   SIGNOFF PASS l2x_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/l2x_slice_mc.toml --release -j 6   19:50:29 to 20:16:14 (mc-route-03's layout)
   SIGNOFF PASS l2x_slice_mc: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base's release run ran beside the final revision's detailed route, and
the final's beside its own checks.

Sign-off run of clean-01
------------------------

The sixth whole ``signoff run`` of the base revision, both modes at every
corner, run by ``make signoff-base`` (``signoff run signoff/l2x_slice.toml -j
8 --record``) at commit 1838c8b on the layout that the same make run built
from an empty build folder (run clean-01, ``clean_01.rst``). It took 19.8
minutes, from 14:57:09 to 15:16:56, and ended

.. code-block:: text

   SIGNOFF PASS l2x_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The items nearest their limits:

.. code-block:: text

   setup/func/SS      0.015269 ns (at least 0), u_spine.port[1].u_window.oldest[0]$_SDFF_PN0_/QN to _74923_/ENA
   hold/func/SS       0.019058 ns (at least 0), u_core1.u_decoder.held_data[20]$_DFFE_PP_/QN to u_core1.u_walker.last[3]$_DFFE_PP_/SI
   hold/func/FF       0.001256 ns (at least 0), scan_in[1] to u_spine.pair[3].bank[7].u_bank_ctrl.request_wdata[52]$_DFFE_PP_/SI
   slew/func/TT       44.21 ps (at most 60), u_spine.port[2].u_window.slot[1].wdata_q[121]$_DFFE_PP_/CLK; 0 of 9784 pins over
   port_skew/func/FF  0.034556 ns (at most 0.0588), u_core1.busy$_SDFF_PN0_/CLK at 0.2521, mean 0.2176; 0 of 2581 port registers over
   slew/func/SS       0 pins over; worst place7727/A 0.2827 ns (at most 0.32)
   drop/VDD           2.6037 % (at most 3), 18.2 mV at u_core1.u_queue.u_ram.u_macro (5.26, 191.904)
   drop/VSS           2.4763 % (at most 3), 17.3 mV at u_core1.u_queue.u_ram.u_macro (5.26, 191.904)
   routing            0 of 56746 signal nets open, 0 violations, 0 shorts
   drc                ran 258 rules; 0 violations (28312 markers in 15 rules that stock blocks break too)
   lvs                0 shorts, 0 of 56748 nets open
   power              89.17 mW on the run test=workload, mode func, corner TT

Hold at FF, recorded as ``hold_slack_ns``, is +1.3 ps from a scan input
port, the smallest margin of the run. The drc check ran its deck on 65 of the die's 325
windows; the other windows were not checked. Clock slew at TT, the one check that the
runs on route-11c left open, passes with 16 ps to spare: the ECO stage's
leaf repeaters now start at 55 ps at SS and took the one leaf that read
65.7 ps at SS to 47.6 ps (``clean_01.rst``).


Sign-off runs on route-11c with the ECO
---------------------------------------

The fourth and fifth whole ``signoff run`` of the base revision, both modes
at every corner, on run route-11c's layout after the ECO stage (run
eco-11c-03, ``runs/route_11c.rst``), from ``build/l2x_slice``. The first
(``-j 10 --record``, 22 minutes) ended

.. code-block:: text

   SIGNOFF FAIL l2x_slice (not signed off): 23 passed; failed: routing, lvs, slack, electrical; open: clocks

and routing, LVS, slack and electrical failed only on their pending rows,
since nothing failed under them any more. With those four rows removed
(commit 5945b8a) the second run (23 minutes) ended

.. code-block:: text

   SIGNOFF OPEN l2x_slice (not signed off): 27 passed; open: clocks

Clock slew at TT is the one check left: 5 of 9,784 register clock pins over
60 ps, worst 63.5 ps at ``u_spine.port[3].u_window.slot[1].wdata_q[124]``.

Sign-off run on route-11c
-------------------------

The third whole ``signoff run`` of the base revision, both modes at every
corner, recorded in ``runs/signoff.csv``, on run route-11c's layout
(``runs/route_11c.rst``) with the ECO stage skipped: seven detailed-routing
passes, 56 router markers left. ``signoff run signoff/l2x_slice.toml -D
layout=build/r11c_fin --out build/signoff/r11c_noeco -j 4 --record`` took 42
minutes, beside the ECO stage's route on 12 threads.

.. code-block:: text

   SIGNOFF FAIL l2x_slice (not signed off): 19 passed; failed: gatesim, size, equiv, drc, slack;
   open: routing, lvs, clocks, electrical

Size, equiv and gatesim stopped with an error, since the layout folder held
no ``1_synth.v``; with the file copied in, ``--only size,equiv,gatesim``
passed all three (45,557 cells of the synthesis). DRC failed only on its
pending row, since nothing beyond a stock block's classes was found, and
slack failed on the pending rows for hold, which no longer fails; those rows
were removed, as was ``skew_final`` once the own clock report passed.
Routing (50 markers), LVS (6 shorts), setup (-50.1 ps at func SS), clock
slew at TT (5 pins, 63.5 ps) and slew (4 pins, 342 ps) stand open in
``signoff/pending``. The comparison with route-10b's run is in
``runs/route_11c.rst``. ``runs/signoff.csv`` lacks ``synth_cells`` for this
run, because the size check stopped.

Sign-off run on route-10b
-------------------------

The second whole ``signoff run`` of the base revision, both modes at every
corner, recorded in ``runs/signoff.csv``, on run route-10b's layout
(``runs/route_10.rst``): nine detailed-routing passes, 99 router markers left,
ECO stage skipped. ``signoff run signoff/l2x_slice.toml -j 8 --record`` took 21
minutes.

.. code-block:: text

   SIGNOFF FAIL l2x_slice (not signed off): 22 passed; failed: clocks, electrical; open: routing, drc, lvs, slack

The 22 checks that passed are those of route-08's run below, with goals now
holding the outline's area and aspect (30,052 um2, 2.0). Clocks failed on
clock slew at TT (14 of 9,784 register clock pins over 60 ps, worst 67.2 ps)
and on the pending row for port skew, which no longer fails and was removed.
Electrical failed on slew (348 pins over 320 ps at SS, worst 463 ps) and on the
pending row for capacitance, which no longer fails and was removed. Routing
(102 markers), DRC (M4.S.2 10, V4.S 2), LVS (17 shorts) and slack (setup
-63.0 ps at func SS, hold -0.5 ps at FF) stand open in ``signoff/pending``.
The comparison with route-08's run is in ``runs/route_10.rst``.

Sign-off run on route-08
------------------------

The first whole ``signoff run`` of the base revision, both modes (func and
shift) at every corner, recorded in ``runs/signoff.csv``. It ran inside
``ECO_SKIP=1 make signoff SIGNOFF_THREADS=8 NUM_CORES=8`` on run route-08's
layout (``runs/route_06.rst``), which is dirty: one detailed-routing pass,
50,264 router markers. ``make signoff`` built the ECO stage as a pass-through,
the fill, the GDS and the hand-off views, ran ``signoff run
signoff/l2x_slice.toml -j 8 --record`` (29 minutes), then the project's own
checks.

.. code-block:: text

   SIGNOFF FAIL l2x_slice (not signed off): 22 passed; failed: clocks, electrical, record;
   open: routing, drc, lvs, slack; not applicable: frozen, antenna, rebuilt, levels, faults

============  ======  ==============================================================
Check         Result  Figure
============  ======  ==============================================================
lock          pass
size          pass    39,521 logic cells of the 96,000 planned
placement     pass
structure     pass    61 unread inputs and 2 constant outputs, each listed
design        pass
grid          pass
crossings     pass    one clock domain
equiv         pass    final netlist equal to the synthesized one (scan_en 0)
rtl           pass    final netlist equal to the RTL (scan_en 0)
parasitics    pass
corners       pass
macros        pass
bench         pass    13 of 13 items
coverage      pass    3 of 3 items
mutants       pass    survivors 17, 26, 30 (all) and 98 (control), as listed in the
                      verification chapter
power         pass    90.06 mW on the workload at TT (estimate: the macros'
                      typical-only views and stated powers)
ir            pass    1.764 % on VDD (12.3 mV at clkbuf_leaf_11_clk_l2_regs,
                      67.7, 10.0 um) and 1.340 % on VSS, limit 3 % (estimate)
gatesim       pass    20 of 20 items
exceptions    pass    3 of 3 items
constrained   pass
sdc           pass
goals         pass
antenna       N/A     the kit has no antenna rules
slack         open    setup -27.4 ps func SS (5 endpoints, 68.9 ps in all);
                      hold -5.9 ps func and shift FF (3 endpoints)
routing       open    41,403 router markers, 10,292 of them shorts
lvs           open    2,000 shorts
drc           open    rule classes beyond a stock block's on 65 of 325 windows: M4
                      bends 528, M4 spacing 497 and 446, M5 spacing 100 and more;
                      34,564 markers in 17 stock classes are not judged
electrical    fail    slew: 377 pins over 320 ps at SS (worst 437 ps at
                      output11819/A), 80 at TT, 83 at FF; capacitance: one pin,
                      _60801_/Y, 24.9 fF against 23.04 fF
clocks        fail    clock slew at TT over 60 ps at 89 of 9,784 register clock
                      pins (worst 132.3 ps); port skew: the spine's reset
                      synchronizer 75.8 ps after the port registers' mean at SS
                      (limit 58.8 ps), 82.3 at TT, 87.5 at FF
record        fail    the pending row for the record no longer failed (this run is
                      the record); the row is removed
============  ======  ==============================================================

Every miss stands in ``signoff/pending`` with its figure and cause. The
electrical and clocks misses were new on this layout or had new figures when
the run started, so the run shows them as failed rather than open; the rows
now carry them.

Worst setup path (func, SS), from ``timing/func/SS/setup.rpt``:

.. code-block:: text

   u_spine.port[2].u_window.oldest[1]$_SDFF_PN0_/CLK  launch 0.4569 ns
   ... bank grant logic (OR5, OR4, buffers, OAI22, OR3) ...
   _74931_/ENA (ICGx2_ASAP7_75t_L)                    arrival 1.3537 ns
   _74931_/CLK                                        1.4084 ns (capture, 0.232 ns into the tree)
   library setup time -0.0572, uncertainty -0.0350 ->  required 1.3264 ns, slack -0.0274 ns

The gating check of a bank controller's fine clock gate captures at the
gate's own clock pin, 0.232 ns into the tree, while the window's registers
launch at 0.457 ns, behind five delay buffers of the leaf balancing.

The reset synchronizer's port skew, from a timing session on
``6_final.odb`` and ``6_final.spef`` at SS: its clock passes nine delay
buffers and then ``clkbuf_leaf_11_clk_l2_regs``, which takes 160.7 ps where
the tree's other buffers take 24 to 38 ps.

Own checks, in the same ``make signoff``, are in the README's table, each
with its figure.
