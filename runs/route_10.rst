route-10: new clock tree, crossbar padding, straps at 10.8 um, 40 % of M2 kept
===============================================================================

Run route-10 puts into one layout every change that the study of route-08's
markers (``spine_01.rst``), the static drop of route-09 and the clock-tree
trials of ``cts_03.rst`` justify:

* M5 and M6 straps at 10.8 um instead of 5.4 um (route-09: 15.6 % fewer
  markers after the first pass, static drop 2.60 % of VDD against 3 %);
* 40 % of M2 kept at global route, as in route-09;
* two sites of padding each side of the crossbars' multi-input cells at
  legalization (``crossbar_masters`` in ``flow/settings.tcl``), which drew 1.4
  to 2.8 markers each in route-08;
* the clock tree of ``cts_03.rst``: SLVT buffers every 40 um, far leaves split
  by place, one shared delay behind early gated subtrees, and input leaves held
  70 ps below the latest leaf.

It started from route-08's taps stage (same floorplan, macros and pins) in
``build/r10`` and ``build/r10b``, from a snapshot of the flow scripts, on 4
threads up to global route and 12 threads in detailed routing.

Placement and clock tree
------------------------

Global placement is unchanged by the padding, which acts at legalization:
44,881 cells and 7,234.3 um2 at global placement (42.33 %,
``scripts/utilization.tcl``). Legalization moved cells by 0.3 um on average and
18.8 um at most.

Run route-10a (``build/r10``) took the old clock stage as a reference, and run
route-10b (``build/r10b``) the new one, both on route-10's placement:

=============================================  ==================  ==================
Figure                                         route-10a (old)     route-10b (new)
=============================================  ==================  ==================
Hold buffers (RSZ-0032)                        6,275               4,833
Setup and hold WNS after the tree              +3.7 and +9.7 ps    +13.3 and +9.9 ps
Cells after the tree (no taps)                 56,882              54,973
Standard-cell area after the tree              8,729.1 um2         8,582.4 um2
Skew at SS and FF (``clock_report.tcl``)       not measured        70.1 and 62.6 ps
Insertion at SS, min, mean, max                not measured        364 / 395 / 434 ps
Port registers from the mean, SS and FF        not measured        38.9 and 43.3 ps
Global route, M2 30 %: overflow                0                   0
Setup and hold WNS at global route, M2 30 %    +10.1 and +9.2 ps   +10.8 and -0.1 ps
=============================================  ==================  ==================

The tree still holds 1,227 BUFx24, 728 of them on the fine gates' nets: the
tree builder uses the root buffer for the upper levels of each of the 140
gated subtrees. Those are the largest cells with the most pins, and a
smaller root buffer is the next change to try.

With 40 % of M2 kept, route-10b's global route had no overflow, and setup
+10.9 ps and hold +5.6 ps after repair. M2 was used at 50.5 % and M3 at 64.8 %
of what the reserve leaves.

The platform's reserve as reference
-----------------------------------

The reserve was judged against the platform's own, 25 % of every layer (``scripts/congestion_map.tcl``, ``MAP_ADJUST="M2-M7 0.25"``).
With the tree's non-default rules left on, the router gave up one rule a
round and had not finished after 2 hours 15 minutes on route-08's placed
and clocked database (run grt-ref, stopped). With the rules taken off and five rounds
against overflow, on route-10b's ``4_cts.odb``:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              435341        221963           50.99%             4 /  0 / 97
   M3              626328        443758           70.85%             0 /  3 / 76
   M4              477086        210627           44.15%             3 /  0 / 131
   M5              586459        385092           65.66%             0 /  3 / 203
   M6              520118        223879           43.04%             4 /  0 / 135
   M7              492776        228504           46.37%             1 /  2 / 102
   Total          3138108       1713823           54.61%            12 /  8 / 744

``scripts/congestion_png.py`` draws the 542 gcells over capacity
(``doc/images/grt_reference.png``). Nearly all of them lie in and around
the east pair's channels: at the mouths of both channels into the spine,
and in the south band under channel B1, where core 3's port buses turn north
into the channel beside banks 6 and 7. The west pair, the spine's interior
and the west strip have none. The spine study measured the same places as
the fullest cuts (channel 1's mouths at 0.86 to 0.91 of their M3 and M5
tracks). So the reserve of 0 on M4 to M7 stands in for a floorplan fix at
the east channels (a wider east channel, or core 3's pins nearer the west
channel), which this run does not make.

Detailed route
--------------

Route-10b's global route was routed in detail on 12 threads with
``ROUTE_PASSES=8`` (``-droute_end_iter 8``, which gave nine passes, numbered
0 to 8 by the router), which skips antenna repair. The router's count after
each pass:

=====  ========  =======  ============  ==============================
Pass   Markers   Minutes  Peak memory   route-09 (8 threads, shared)
=====  ========  =======  ============  ==============================
1      40,856    31.3     24.4 GB       42,424
2      12,150    44.7     27.6 GB       12,563
3      10,450    34.1     27.6 GB       not run
4      1,181     20.9     27.6 GB       not run
5      283       5.8      27.6 GB       not run
6      132       2.1      27.6 GB       not run
7      112       2.4      27.6 GB       not run
8      101       2.4      27.6 GB       not run
9      99        2.2      27.6 GB       not run
=====  ========  =======  ============  ==============================

After the third pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10450.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    282      0    198      0     21      0      4      0
   EOL                  0    620      0    274      0    208      0     36      0      7      0      0
   Metal Spacing      539    188      0   1125      0    249      0     63      0      6      0      2
   Recheck              9    202      0    122      0     12      0      0      0      0      0      0
   Short                0    649     39    524      4    290      3     35      0     20      0      0
   eolKeepOut           0   2670      0    873      0    995      0    150      0     30      0      0

The first pass left 3.7 % fewer markers than route-09's and 18.7 % fewer
than route-08's 50,264. The second pass took away 70 %, as in route-09, and
the third only 14 %, because the first three passes rip up every net and the
later ones only the nets at markers. Half of what is left is still pin access
and end-of-line spacing on M2 and M3 (eolKeepOut, EOL, Metal Spacing).

From the fourth pass on the router works only where markers are, and the
count fell to 283 in the fifth pass and then by a few a pass: 112, 101 and 99.
The whole detailed route took 2 hours 26 minutes. It ended at its bound with
99 markers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 99.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M6
   CutSpcTbl            0      0      0      0      7      0      2      0
   EOL                  0      2      0      2      0      5      0      0
   Metal Spacing        0      2      0      5      0      3      0      0
   Recheck              1      0      0      0      0      0      0      0
   Short                0     14      1      8      0     12      0      2
   eolKeepOut           0      6      0      6      0     21      0      0
   [INFO ANT-0002] Found 0 net violations.

This is the first layout of the base revision that the router has nearly
finished. The last passes gained little, so the remaining 99 need either
more passes (the router's default allows 64) or a look at where they lie,
which was not taken. With the first pass at 31 minutes on 12 threads, the
whole route fits the four hours asked of it.


Sign-off run
------------

Route-10b's stages were put into ``build/l2x_slice`` in stage order, and
``ECO_SKIP=1 make gds`` passed the route through the ECO stage unchanged,
filled it and streamed it (4 minutes). ``signoff run signoff/l2x_slice.toml
-j 8 --record`` then ran the whole sign-off, both modes at every corner (21
minutes), beside the layout's own checks:

.. code-block:: text

   SIGNOFF FAIL l2x_slice (not signed off): 22 passed; failed: clocks, electrical; open: routing, drc, lvs, slack

========================================  ==========================  ==========================
Figure                                    route-08                    route-10b
========================================  ==========================  ==========================
Router markers that sign-off reads        41,403                      102
LVS shorts                                2,000                       17
DRC beyond a stock block's                M4 bends 528, M4 spacing    M4.S.2 10, V4.S 2
                                          943, M5 spacing 100
Setup WNS, func SS                        -27.4 ps (5 endpoints)      -63.0 ps (10 endpoints)
Hold WNS, func and shift FF               -5.9 ps (3 endpoints)       -0.5 ps (2 endpoints)
Slew over 320 ps at SS                    377 pins, worst 437 ps      348 pins, worst 463 ps
Capacitance                               1 pin over                  none over
Register clock slew over 60 ps at TT      89 pins, worst 132.3 ps     14 pins, worst 67.2 ps
Port registers from the mean, SS          75.8 ps (limit 58.8)        46.1 ps
Skew, own report, SS and FF (limit 80)    110.8 and 116.8 ps          82.2 and 75.3 ps
Static drop, VDD and VSS (estimate)       1.764 and 1.340 %           2.61 and 2.48 %
Power on the workload (estimate)          90.06 mW                    91.69 mW
Idle power, own check (estimate)          8.10 %                      9.30 %
SLVT share                                6.57 %                      10.23 % of 55,323 cells
Scan shift, own check                     16 of 16 chains             16 of 16 chains
========================================  ==========================  ==========================

Of the 102 markers that sign-off reads, 97 lie in the south band under
channel B1 (x 98 to 107 um, y 3 to 8 um), where core 3's port buses turn
north into the east channel, and 5 at channel A1's mouth into the spine. Both
are places where the platform's reserve overflows (above), and the 17 LVS
shorts and the DRC markers are the same spots. The worst setup path is again
a window's oldest flag into a clock gate's enable
(``u_spine.port[1].u_window.oldest[1]`` to ``_74935_/ENA``), now 63.0 ps
short, because the new tree clocks the fine gates earlier against their
registers. Slew, hold and clock slew are what the ECO stage repairs on the
extracted route, and it was skipped here. The ECO stage's new route step was
not run.

The own checks on the final database: power-sources check passed, scan shift
16 of 16 chains (9,784 flops), idle power 9.30 % of the workload's
standard-cell power (2.399 of 25.795 mW, estimate), utilization 42.33 %
(44,881 cells, 7,234.3 um2 at global placement), SLVT 10.23 % of 55,323
cells, and the own skew report 82.2 ps at SS (fails against 80) and 75.3 ps
at FF. Of the RTL checks of ``make signoff``, xcheck and its self-test ran in the
CI dry run of commit 391bae7; the visibility self-test was not run again
(the RTL is unchanged since the freeze).

What was not done
-----------------

* The bank controllers' registers still sit largely in the spine. A trial
  that fenced them into their channels with regions (``odb::dbRegion``) stopped
  in global placement with GPL-0305 (diverged); the placer counted the macros'
  area as fixed area inside each 742 um2 region (utilization -11.1 %).
* The east channel hot spot was not fixed in the floorplan.
* The ECO stage was skipped, so slew, hold and clock slew were not repaired
  on the extracted route.
