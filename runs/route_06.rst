route-06 and route-08: padded cells, no reserve above M3, one detailed pass
===========================================================================

route-06 takes route-04's placement and clock tree (cell padding, clock
leaf sizing) and routes it with the reserve that ``flow/settings.tcl`` now
holds: 30 % on M2, 15 % on M3 and nothing on M4 to M7.

Global route
------------

The first route had no overflow. After repair, the incremental route, which
runs no congestion iterations, left 58 edges over, and the route stage
refused detailed routing. ``ROUTE_FROM_GRT=1 make route`` then routed every
net again with 30 congestion iterations (a step that ``flow/route.tcl`` now
takes whenever the saved route overflows):

.. code-block:: text

   routed: setup WNS -20.7 ps, TNS -40.8 ps
   routed: hold WNS -7.5 ps, TNS -65.7 ps
   SLVT share 6.1% of 61849 cells
   grt: setup WNS 11.0 ps, TNS 0.0 ps
   grt: hold WNS 8.4 ps, TNS 0.0 ps
   global route: overflow 58 setup_wns 11.022072187915656 hold_wns 8.366779524885258
   global route: the saved route overflows (58); routing again in full
   Total          3955816       1714558           43.34%             0 /  0 /  0
   rerouted: setup WNS 11.3 ps, TNS 0.0 ps
   rerouted: hold WNS 2.9 ps, TNS 0.0 ps

Detailed route
--------------

On 8 threads the router's first pass took 44.5 minutes (85 in run full-01
on 8 threads) and left more markers than run full-01's 47,639:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 50264.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      2      0      0      0      1      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0   1035      0   1259      0    139      0     73      0
   EOL                  0   2110      0   1097      0    664      0    151      0     26      0     13
   Metal Spacing      747   1200      0   3918      0   1572      0    830      0     94      0     15
   Recheck             19   2839      0   1924      0    918      0    340      0     81      0     17
   Short                0   4118    270   2604     54   1961    124   1438     17    319     13    106
   eolKeepOut           0  10311      0   3491      0   3380      0    827      0    108      0     39
   [INFO DRT-0267] cpu time = 05:46:04, elapsed time = 00:44:30, memory = 22358.86 (MB), peak = 23940.34 (MB)

So the padding did not cut the markers: the end-of-line keep-out misses on
M2 (10,311) are as many as before. The run was stopped in its second pass,
which would not have ended in the time left, and route-08 routed the same
saved global route once more, bounded to one pass on 14 threads, to give the
database that the stream and the sign-off run read.

route-08: the same pass, bounded
--------------------------------

``ROUTE_FROM_GRT=1 ROUTE_PASSES=0 make route ROUTE_THREADS=14`` from
route-06's saved global route took 32 minutes and ended with the same count,
50,264, as route-06's first pass, so the router repeats exactly at a fixed
setting. ``make signoff`` then ran on this database with ``ECO_SKIP=1``: an
ECO route pass on 50,264 markers would not have ended in the time left, so
the route went to the fill and the stream unchanged (see ``signoff.rst``).

Where the markers lie
---------------------

``scripts/drc_summary.py build/l2x_slice/reports/5_2_route_drc.rpt --period 5.4``
counts the markers by x modulo the M5 strap pitch, 5.4 um:

.. code-block:: text

   drc_summary: 41562 markers in build/l2x_slice/reports/5_2_route_drc.rpt
     M2    16039: 351 406 535 485 857 995 703 664 674 657 452 737 901 674 572 459 466 491 629 709 512 416 504 444 546 700 500
          busiest 0.4 um from x = 1.0 um: 10.6 % of the layer's markers in 7.4 % of the width
     M3    11251: 241 232 295 237 353 463 474 2410 1019 507 307 418 368 407 255 200 295 223 304 315 341 214 227 271 250 382 243
          busiest 0.4 um from x = 1.4 um: 30.5 % of the layer's markers in 7.4 % of the width
     M4     6668: 192 188 141 155 136 321 892 1083 279 276 181 165 224 187 135 114 171 165 156 210 222 151 200 131 138 232 223
          busiest 0.4 um from x = 1.4 um: 20.4 % of the layer's markers in 7.4 % of the width

The M5 straps of the core grid stand at x = 1.38 to 1.69 um modulo 5.4 (VDD
and VSS, 0.12 um wide, from an offset of 0.3 um off the core edge at
1.08 um). Under each strap, every second row's M2 rail climbs to it through
a stack of VIA23 (three cuts), VIA34 and VIA45 with pads on M3 and M4: the
grid holds 10,897 such stacks (5,436 on VDD and 5,461 on VSS, counted in
2_5_pdn.odb). A third of the M3 markers and a fifth to a third of the M4
markers lie in the 0.4 um over these columns, which are 7.4 % of the width.
The M2 markers, the largest group, lie evenly across the pitch: they are the
cells' pin access, not the straps.

What the next run changes
-------------------------

* Halve the via columns: M5 and M6 straps at 10.8 um, the platform's
  pitch, in place of 5.4 um. The static drop was 1.38 % on VDD in run
  route-03 against a 3 % limit, so the grid has room; the drop is checked
  again at sign-off.
* More of M2 for pin access. 45 % reserve on M2 with 30 % on M3 overflowed
  (route-07); 40 % on M2 with 15 % on M3 and the via columns halved is the
  next trial, judged on the first pass's marker count against this run's
  50,264.

ECO trials on route-08's layout
-------------------------------

Two trials of ``flow/eco.tcl`` ran on a copy of route-08's 5_2_route.odb
(``LAYOUT_DIR=build/eco_trial ROUTE_PASSES=0``, 6 and then 4 threads), beside
the sign-off run. Both repaired as follows and then stopped in the route of
the changes:

.. code-block:: text

   routed: setup WNS -27.4 ps, TNS -68.9 ps
   routed: hold WNS -5.9 ps, TNS -13.0 ps
   clock leaves: worst register clock slew 134.6 ps at SS, 10 nets with registers over 75 ps
   clock leaves: 19 repeaters added
   clock leaves: after repeating, worst register clock slew 72.0 ps at SS (the changed nets without wire loads), 0 nets over 75 ps
   [INFO RSZ-0038] Inserted 159 buffers in 102 nets.
       final |       0 |       8 |        1 |      0 |     0 |    +0.0% |    6.256 | ...
   [INFO RSZ-0032] Inserted 54 hold buffers.
       final |       0 |      54 |            0 |    +0.0% |   5.133 |   0.000 | u_config.stride[0].value[2]$_SDFFE_PN0P_/SI
   eco: 240 cells new, moved, resized or removed, 57184 held; wires taken out of 186 nets
   [ERROR DRT-1231] Pin u_spine.pair\[0\].bank\[1\].u_bank_ctrl.read_data\[76\]$_DFFE_PP_/D does not have access point

The repair figures (setup +6.3 ps, hold +5.1 ps, at global-route estimates
for the changed nets) are the repair's own; the route of the changes never
ended. The second trial, with ``pin_access`` run before the route, met the
same error on the same pin, and the router did not return it to the script,
so the retry in ``flow/eco.tcl`` did not act; the trial was stopped when it
held 25 GB. The register named is one the ECO did not change. Finding why
its pin loses every access point (a new cell beside it is the first
suspect) is open.
