route-probe-01: what holds the router's memory and what makes its first pass dirty
===================================================================================

The detailed route is most of ``make signoff``: 2 h 31 min of clean-01's
4 h 34 min, and each revision's route peaks at 24 to 27 GB, so two routes
cannot run side by side on this machine's 47 GB. This study routes the
base revision's saved global route again, one pass at a time, and reads
the router's memory, markers, pin access and guides. It changes no setting
of the release flow.

Inputs and runs
---------------

Both revisions were laid out again from an empty build folder to global
route at commit 3823cbf's stage scripts. The base repeated clean-01's
figures (4,388 hold buffers, overflow 0, setup +12.9 ps and hold +8.1 ps at
global route); the final revision, run on 3 threads beside it, repeated
mc-route-02's (4,652 hold buffers, +9.3 and +9.8 ps). Each probe copies the
saved global route into a scratch folder and routes it with
``scripts/route_probe.sh``, which samples the process's resident memory
every 10 s from ``/proc``, split by kind of map.

=====  =======  ==================================  ================  =========
Probe  Threads  Input                               Passes            Wall time
=====  =======  ==================================  ================  =========
P1     12       base global route                   1                 43.0 min
P2     12       base, 10 % reserve on M4 to M7      1                 39.4 min
P3     3        base global route                   stopped at 30 %   27.2 min
P5     12       base, route at the markers          2, then stopped   2 h 09 min
=====  =======  ==================================  ================  =========

P1 ran beside two global-route trials and a helper script on one thread
each, so its time is about 40 % above clean-01's first pass (30.2 min).

Memory
------

The router builds one worker for each window of 7 x 7 global-route cells
(570 dbu) over the whole die, about 1,900 windows a pass, and routes them
in four interleaved groups. Every worker of a group keeps its nets and
routes until the whole group has been routed and written back, and the
count of markers in the log steps up at each group's end (at 30, 60, 80
and 100 % of the pass). The memory rises with the first group and does not
fall:

==========  =========  ===========  ===============
Progress    P1 time    P1 memory    P3 (3 threads)
==========  =========  ===========  ===============
10 %        1:36       9.6 GB       7.8 GB (5:39)
20 %        3:50       14.1 GB      \-
30 %        6:05       16.0 GB      14.2 GB (20:25)
60 %        19:27      18.4 GB      \-
100 %       40:50      20.4 GB      \-
Peak                   23.2 GB      \-
==========  =========  ===========  ===============

At the peak, 16.6 GB of P1's 23.2 GB lie in the threads' malloc arenas,
3.1 GB in the main heap and 3.4 GB in large anonymous maps. On 3 threads
the first group held 14.2 GB against 16.0 GB on 12, and left exactly the
same 11,402 markers. The memory therefore follows the number of windows in
a group, which the die sets, and not the thread count: a route on fewer
threads would not let two routes share the machine. The router takes no
setting for the group size.

Markers of the first pass
-------------------------

P1's first pass leaves 39,193 markers, the count that route-11c's first
pass left from the same kind of saved global route (clean-01, routed in the
global route's own session, left 39,143). By type and layer, from the
router's log:

==============  ======  ======  =====  =====  =====  ====  ========  ======
Type            M2      M3      M4     M5     M6     M7    M1, cuts  Total
==============  ======  ======  =====  =====  =====  ====  ========  ======
eolKeepOut      8,889   2,420   2,370  645    96     27    0         14,447
Short           2,594   1,686   1,176  1,078  122    77    372       7,105
Metal Spacing   895     2,442   1,220  899    72     22    783       6,333
Recheck         2,817   1,932   865    255    37     14    14        5,934
EOL             1,679   770     523    131    21     7     0         3,131
CutSpcTbl       0       0       0      0      0      0     2,243     2,243
==============  ======  ======  =====  =====  =====  ====  ========  ======

The report (``scripts/marker_regions.py``, 34,746 markers,
eolKeepOut capped at 10,000) puts 44.9 % in the spine (312 markers per
100 um2 at 54.2 % cell density), 30.3 % in the west strip (202 per 100 um2
in its middle part, at 62.8 %), 18.1 % in the four channels and 4.8 % in
the bands. The most markers per instance fall on the crossbars'
multi-input cells (AO221x1 2.4 to 2.8, OA33x2 2.1, AO32x1 1.5) and the
clock gates and tree buffers (ICGx2 1.6, BUFx16f 1.2); in count, the scan
flops (8,388 on 9,784 SDFHx1), OA33x2 (4,372) and OAI22x1 (4,128) lead.
By the nets they name, 74.5 % of the markers are between signal nets only,
11 % touch one of the 431 clock nets with a non-default rule and 7 % a
supply net.

Pin access is not short (``scripts/access_points.py`` on the saved global
route): none of the 203,210 connected signal pins has fewer than two access
points, the spine's 67,836 pins have 6.5 on average, and the fewest (two)
are on MAJx2 and OA211x2 pins. The wire outside its net's guides after the
first pass (``scripts/guide_share.py``) is 5.5 % in all, but 12.7 % on M4
and 17 % of the V3 and V4 vias, where the global route keeps no reserve.

Cause
-----

The first pass is dense in the way that this kit's end-of-line keep-out
and spacing rules on M2 and M3 make every dense row: 26,124 of the 39,193
markers are on M2 and M3, at pins that all have access points, in the
regions with the highest cell density. A further 9,657 lie on M4 to M7 and
2,439 on V3 to V6, where the global route keeps no reserve and the router
leaves the guides most often. The memory is the router's own grouping of
windows.

Trial: a reserve on M4 to M7
----------------------------

P2 routed a global route made with 10 % of M4 to M7 kept back
(``GRT_ADJUSTMENTS="M2 0.40 M3 0.15 M4-M7 0.10"``, everything else as the
release flow). The global route had no overflow and ended with setup
+17.8 ps and hold +9.0 ps (committed reserve: +12.9 and +8.1 ps, both in
one session of ``flow/route.tcl`` with its repair). Its first pass:

==============  =======  =======
Layers          P1       P2
==============  =======  =======
M1              797      732
M2 and M3       26,124   24,102
M4 to M7        9,657    6,712
Cuts V2 to V6   2,615    1,738
Total           39,193   33,284
==============  =======  =======

The reserve takes 15 % of the first pass's markers away: 31 % on M4 to M7,
34 % on the cuts and 8 % on M2 and M3, at the same peak memory (23.0 GB),
in 39.4 min. After the pass, 13.8 % of the M4 wire lies outside its guides
(P1: 12.7 %). In the marker report, the spine falls from 15,593 to 13,629
markers (312 to 273 per 100 um2) and the west strip from 10,522 to 9,363.
A 15 % reserve also routed without overflow (setup -12.7 ps before the
stage's repair), and was not routed in detail.

Trial: route at the markers after the first pass
------------------------------------------------

The router's second and third passes rip up every net of each window that
holds a marker. In clean-01 they took 46 and 34 minutes and brought the
markers from 39,143 to 11,053 and then only to 9,947, where the fourth
pass, which rips up only the nets at markers and prices them, reached 848
in 22 minutes. P5 ran the router one pass at a time
(``ROUTE_SCHEDULE=drc``, ``detailed_route -single_step_dr`` and
``drt::step_dr``): the router's own first pass, then passes at the markers
with the fourth pass's settings.

Its first pass gave 39,193 markers with the same count after each of the
four groups as P1 (11,402, 18,884, 28,202, 33,259), so the pass-by-pass
route reproduces the router's own, and two routes of one saved global route
at 12 threads gave the same figures. Its second pass then took 76.9 min and
left 18,133 markers, against the router's own second pass at 46.4 min and
11,053 in clean-01. The passes at the markers work well on a few thousand
markers but not on a first pass's 39,000, so the trial was stopped and the
setting is not used. The peak memory was 26.4 GB, in the second pass.

The ECO stage's pin
-------------------

Release 1.0's base ECO stopped its first route with DRT-1231 on
``u_core0.u_write_buffer.slot1[110]``, an SDFHx1 that the ECO does not
change. On the saved global route that register stands at x 52.4 um,
y 236.5 um, in the north band at channel A0's mouth, with only one other
cell within 3 um of it in its row, and each of its five signal pins has at
least three access points (SDFHx1 pins in the spine: 9.7 on average). The
access points after the ECO's changes were not read, because this study
made no routed database to run the ECO on, so the cause is still open.

What failed
-----------

P1's route ended and saved its database, and then the script stopped with
``invalid command name "detailed_route_num_drvs]"``: ``flow/route.tcl`` had
been edited during the run, and OpenROAD reads its script as it runs it,
so it went on reading at its old place in the new text. The figures above
come from the log and the saved database. Edit no stage script while a
stage runs.

What was not done
-----------------

No probe ran a whole route, so the reserve's effect on the later passes and
on the route's total time is not measured here, and the reserve is not in
the release flow. The final revision was not probed. P3 was stopped by hand
after its first group, and P5 after its second pass.
