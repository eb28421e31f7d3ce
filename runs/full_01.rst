full-01: the frozen outline, synthesis to GDS
=============================================

The first run of every stage in one go, from synthesis to the stream and the
hand-off views, on the frozen RTL (commit 7843cb7) and the frozen
outline (die 122.58 x 245.16 um, core 120.42 x 243.0 um). Flow settings are
those of runs cts-02 and grt-01, on 8 threads (``make route``, then
``make finish gds views``).

Outline
-------

The outline was sized from the scan netlist's cell area at global placement
in run place-01 (7,346 um2) for 43 %. The placement of this run gives 42.88 %:

.. code-block:: text

   core area 29262.1 um2, macros 12172.2 um2, free 17089.9 um2
   standard cells 44675, area 7329.0 um2
   utilization 42.88 %

Stages
------

=========================  ===============  ===============  ======================================
Stage                      Setup WNS (ps)   Hold WNS (ps)    Notes
=========================  ===============  ===============  ======================================
Placement (ideal clock)    +119.5           -11.9            before the tree, not repaired for hold
Clock tree, after repair   +16.7            +9.8             6,063 hold buffers
Global route, routed       -2.9             -30.5            global-route parasitics
Global route, repaired     +10.0            +2.9             878 hold buffers, 10 setup buffers
=========================  ===============  ===============  ======================================

Clock tree (``make clock-report``, placement parasitics):

.. code-block:: text

   clock: corner slow, 9784 registers, 9784 on tree buffers
   clock: insertion delay min 422.8 ps, mean 440.9 ps, max 475.7 ps
   clock: skew 52.9 ps, limit 80.0 ps
   clock: corner fast, 9784 registers, 9784 on tree buffers
   clock: insertion delay min 253.7 ps, mean 271.9 ps, max 319.6 ps
   clock: skew 65.9 ps, limit 80.0 ps

Global route, final congestion report:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              402911        199299           49.46%             0 /  0 /  0
   M3              671320        432429           64.41%             0 /  0 /  0
   M4              580060        206699           35.63%             0 /  0 /  0
   M5              705877        373156           52.86%             0 /  0 /  0
   M6              633690        203842           32.17%             0 /  0 /  0
   M7              641338        218756           34.11%             0 /  0 /  0
   Total          3635196       1634181           44.95%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1069848 um

SLVT share after repair at global route: 6.1 % of 61,132 cells. Design area
21,126 um2 with the macros (8,954 um2 of standard cells).

Worst setup path at global route (slow corner), slack +10.0 ps: from
``u_spine.port[2].u_window.oldest[0]`` through the bank 0 grant logic to the
enable of a fine clock gate in bank controller 0 (the gating check). Worst
hold path (fast corner), slack +2.9 ps: ``scan_in[13]`` to a bank read
register's scan input.

Detailed route, stopped
-----------------------

``make route`` then went on to detailed routing from the saved global route.
Its first pass took 85 minutes on 8 threads, and peaked at 24.1 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47639.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      2      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    891      0   1128      0     88      0     42      0
   EOL                  0   2111      0   1139      0    666      0    132      0     16      0      1
   Metal Spacing      728   1281      0   3792      0   1208      0    729      0     72      0     16
   Recheck             16   2398      0   1739      0    763      0    313      0     88      0     15
   Short                0   4304    289   2540     53   1378    102   1003     23    184     10     36
   eolKeepOut           0  10752      0   3607      0   3220      0    687      0     71      0      6
   [INFO DRT-0267] cpu time = 10:47:02, elapsed time = 01:24:38, memory = 22419.05 (MB), peak = 24142.34 (MB)
   Total wire length = 947973 um.

The second pass reached 10 % after 12.5 minutes, three times slower than the
first, so the whole route would have taken several more hours. It was stopped
as not converging in the time left.

The first fifth of the die, from the south edge through bank row B, routed
without a marker; the markers rose as the pass reached the spine. Most lie on
M2 and M3, the pin-access layers, where global routing reserved 30 % and 15 %
of the tracks and reported 49 % and 64 % use. The spine's windows, age
matrix, arbiters and both crossbars sit at densities of 53 to 54 % (run
place-01), and global routing sees only the average demand over its tiles, so
a clean global route did not mean a routable spine. M4 to M7, kept at 8 % to
clear the overflow of run grt-01, carry a quarter of the markers.

Next steps, to be judged at global route with a router pass on a window of
the spine before any full route:

* Spread the spine's cells with placement padding or a lower target density
  there, so that pin access on M2 and M3 has room.
* Reserve more of M2 and M3 at global route, and read the congestion map of
  the spine rather than the total.
* Bound the passes (``ROUTE_PASSES``) for runs that only need a routed
  database, and use 12 threads where memory allows (about 2 GB a thread).
