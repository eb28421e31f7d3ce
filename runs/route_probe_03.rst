route-probe-03: a larger router window for the first pass
=========================================================

Route-probe-01 found that the router keeps every worker of one of its four
interleaved groups until the whole group has been routed, so that its
memory follows the die and not the thread count. This study reads why the
group holds so much, and tries the one setting that bears on it. It changes
no setting of the release flow.

What a group holds
------------------

Read in the router's source (OpenROAD's drt, ``FlexDR.cpp``,
``optimizationFlow``, ``getBatchInfo`` and ``createWorker``; the
configuration in ``drt-global.h``):

* The pass tiles the die into windows of ``size`` gcells (7 in every row of
  the router's own table) and sorts them into a 2 x 2 checkerboard, so that
  each group holds a quarter of the windows. A group is split only above
  1,024 windows (``BATCHSIZE``), which no command sets. The base's die has
  215 x 430 gcells of 0.57 um, so a pass at size 7 makes 31 x 62 = 1,922
  windows, about 480 a group: each group is one batch.
* Every worker of a batch keeps its nets and their routes until the batch
  ends (``endWorkersBatch``); the markers that the log reports step up only
  then, at 30, 60, 80 and 100 % of the pass.
* Each worker reads its nets over its window and a margin of 2 um round it
  (``MTSAFEDIST``, 2,000 dbu). At size 7 the window is 3.99 um wide and the
  area that the worker holds is (3.99 + 4) squared, four times the window's.
  Since a group covers a quarter of the die, the worker data held at a
  group's end covers about the whole die once over. At size 14 the area
  held is 2.25 times the window's, so the same group would hold about 56 %
  as much.

The trial
---------

``ROUTE_WINDOW_SIZES`` (trial setting in ``flow/route.tcl``, stepped
schedules only) sets the window size of the first passes in turn. Probe
W14 routed the base's saved global route of route-12 (commit ec484d7's
stages) with ``scripts/route_probe.sh``, ``ROUTE_SCHEDULE=skip3
ROUTE_WINDOW_SIZES=14``, first pass only, on 2 threads beside the final
revision's 12-thread route, and was stopped once its first group had
ended. Route-probe-01's P3 is the same first pass at size 7 on 3 threads.

==========================  ==================  ==================
Figure                      P3, size 7          W14, size 14
==========================  ==================  ==================
Windows in the pass         1,922               496 (16 x 31)
Memory before the pass      2.9 GB              2.4 GB
Memory at 10 %              7.8 GB (5.7 min)    4.7 GB (13.5 min)
Memory at the first         14.2 GB (20.4 min)  8.1 GB (60.3 min)
group's end (30 %)
Markers at that point       11,402              9,195
Thread-minutes to 30 %      61                  121
==========================  ==================  ==================

The first group held 5.6 GB above the memory before the pass, against
11.3 GB at size 7: 50 % as much, near the 56 % that the margin's share
predicts. It left 19 % fewer markers. But it took twice the processor
time for the same windows' area, since the maze search in a window grows
faster than the window.

What it means for the release run
---------------------------------

Memory is not the only bound on running the two revisions' routes side by
side. Route-12's seven passes took 27 processor-hours (8 h 11 min and
11 h 50 min for the first two); two routes take about 54, which on 15 cores
is 3.6 hours of routing alone before the front ends, ECOs, views and
checks, above what a 4.5-hour release run leaves for them. A larger window
halves the memory but doubles the first pass's processor time, so it does
not shorten the release run, and the setting is not used. The release
run's time has to come from less routing work, not from more of it side by
side.

What was not done
-----------------

W14's first pass was not run to its end, and no whole route at a larger
window was made; the figure for the markers rests on the first group only.
The thread-minutes compare a 2-thread and a 3-thread run, both beside other
jobs (P3 beside global-route trials, W14 beside a 12-thread route).
