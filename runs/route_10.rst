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

Route-10b's global route was routed in detail on 12 threads, bounded to eight
passes (``ROUTE_PASSES=8``), which skips antenna repair. The router's count
after each pass:

=====  ========  =======  ============  ==============================
Pass   Markers   Minutes  Peak memory   route-09 (8 threads, shared)
=====  ========  =======  ============  ==============================
1      40,856    31.3     24.4 GB       42,424
2      12,150    44.7     27.6 GB       12,563
3      10,450    34.1     27.6 GB       not run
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

The later passes were still running when this record was written; their
counts are added below as they end.


What was not done
-----------------

* The bank controllers' registers still sit largely in the spine. A trial
  that fenced them into their channels with regions (``odb::dbRegion``) stopped
  in global placement with GPL-0305 (diverged); the placer counted the macros'
  area as fixed area inside each 742 um2 region (utilization -11.1 %).
* The east channel hot spot was not fixed in the floorplan.
* No extraction, ECO or sign-off ran on this layout.
