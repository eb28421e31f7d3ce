route-09: half the strap via stacks, 40 % of M2 kept
=====================================================

A layout trial of the change that ``runs/route_06.rst`` proposes, from the
same taps database as route-08, on 6 threads, beside the sign-off run:

.. code-block:: text

   STRAP_PITCH=10.8 GRT_ADJUSTMENTS="M2 0.40 M3 0.15 M4-M7 0.0" ROUTE_PASSES=0 \
       LAYOUT_DIR=build/t09, stages pdn, scan, gpl, dpl, repair, cts, route

The core grid's M5 and M6 straps stand 10.8 um apart in place of 5.4, so
5,899 via stacks join the M2 rails to the M5 straps (2,943 on VDD, 2,956 on
VSS, counted in its 2_5_pdn.odb) in place of 10,897. Placement and the clock
tree do not see the straps and came out as in route-04 (after the tree:
setup +4.8 ps, hold +9.7 ps).

Global route: no overflow after repair (M2 use 54.2 %, M3 65.6 %), setup
+10.0 ps and hold +9.3 ps at global route.

The router's first pass (53.7 minutes on 6 threads):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 42439.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    798      0   1210      0    128      0     72      0
   EOL                  0   1705      0    896      0    523      0    141      0     27      0      3
   Metal Spacing      711   1011      0   2845      0   1133      0    835      0    100      0      6
   Recheck             20   2849      0   2063      0   1018      0    351      0     74      0     16
   Short                0   2971    184   1990     50   1513     95   1266     22    207     11    110
   eolKeepOut           0   9132      0   2795      0   2712      0    723      0    114      0      9

That is 15.6 % fewer than route-08's 50,264. ``scripts/drc_summary.py
--period 10.8`` on its report: M3 markers 9,442 (11,251 in route-08), of
which 2,124 over the straps (3,429); M2 markers 14,713 (16,039), still
spread evenly across the pitch.

Judgement: the change helps and keeps its place in the next run, but the
first pass still leaves about 42,000 markers, most of them the cells' pin
access on M2, so it is not what makes the route converge. The committed
settings kept 5.4 um and 30 % on M2 until the static drop was checked.

Static drop at 10.8 um, checked afterwards with ``signoff run
signoff/l2x_slice.toml --only ir -D layout=DIR`` on this trial's routed
database after a ``global_connect`` of the cells added by the tree and
repair (the trial's database predates the finish stage, which makes that
connection): 2.60 % of VDD (18.2 mV) and 2.48 % of VSS, both worst at core 1's queue
macro in the west strip, against 1.76 % and 1.34 % for route-08's grid at
5.4 um and the limit of 3 %. The drop is an estimate, because the banks' and
queues' power comes from their typical views.

Later passes
------------

The same global route was routed again in full from ``5_1_grt.odb`` on 8
threads (``ROUTE_FROM_GRT=1 ROUTE_PASSES=64``), to see whether the router
converges. The machine was shared with other runs, so the times are long.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 42424.     (first pass)
   [INFO DRT-0199]   Number of violations = 12563.     (second pass, 63 minutes)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    345      0    185      0     31      0     12      0
   EOL                  0    617      0    364      0    256      0     48      0      3      0      1
   Metal Spacing      512    275      0   1518      0    329      0     68      0      6      0      1
   Recheck             15    271      0    158      0     18      0      0      0      0      0      0
   Short                0    815     53    669     14    394      7     55      1     20      0      1
   eolKeepOut           0   2796      0   1187      0   1275      0    222      0     18      0      3

The first pass repeated the earlier 42,439 within 15 markers at another
thread count. The second pass removed 70 % of them, and peaked at 25.3 GB.
The run was stopped at the start of the third pass to give its cores to
run route-10, whose layout carries the new clock tree, so whether this
layout reaches zero was not seen.
