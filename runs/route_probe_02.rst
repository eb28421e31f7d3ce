route-probe-02: the allocator, the global route's reserve on M4 to M7, and a whole route at 20 %
==================================================================================================

Route-probe-01 found that the router holds 23 to 26 GB whatever its thread
count, and that a 10 % reserve on M4 to M7 takes 15 % of the first pass's
markers away. This study asks three things before any change to the
release flow: whether the memory is the allocator's or the router's own
data, how far the reserve can go in both revisions, and what a whole route
at a larger reserve gives. It changes no committed setting: every run
below sets the reserve from the environment or in a scratch copy of the
settings, and ``flow/settings.tcl`` keeps ``M2 0.40 M3 0.15 M4-M7 0.0``.

All runs start from the databases that route-probe-01 made at commit
3823cbf's stage scripts, with the clock stage of commit 2758f36 (the
repeater rename) in both revisions. The base's global routes start from
its clock-stage database; the final revision's clock stage was run again
by ``make mc-grt`` (4,652 hold buffers, as in mc-route-02).

Memory: the allocator
---------------------

At route-probe-01's peak, 16.6 of 23.2 GB lay in the threads' malloc
arenas. If that were memory the allocator keeps after the router frees it,
fewer arenas would free it. Probe A4 routed P2's global route (10 %
reserve) for one pass at 12 threads with
``GLIBC_TUNABLES=glibc.malloc.arena_max=4``, beside three one-thread
global routes:

==================  ================  ==================
Figure              P2 (route-probe)  A4 (4 arenas)
==================  ================  ==================
Markers, pass 1     33,284            33,284
Memory at 20 %      \-                13.8 GB (P1: 14.1)
Peak memory         23.0 GB           22.4 GB
of which arenas     16.5 GB           9.2 GB
of which heap       3.1 GB            8.2 GB
Wall time           37.5 min          49.3 min
==================  ================  ==================

With four arenas the same data moved into the main heap and the large
maps; the total stayed within 0.6 GB and the pass ran 31 % longer (part of
it the load beside it). The memory is the router's own live data, so no
allocator setting lets two routes share the machine. The setting is not
used. The markers equal P2's, a third route of one saved global route with
the same result.

The reserve at global route
---------------------------

One-thread global routes of the base's clock-stage database, each with its
stage repair (``GRT_ONLY=1``, ``GRT_ADJUSTMENTS`` from the environment).
"Before repair" is the stage's line after the first global route; "after"
is the stage's end, the figure that decides on detailed routing.

=========================  =======  ===========  ===============  =================  ========
Reserve (M2, M3, M4-M7)    Extra    Wire (um)    Before repair    After repair       Slew
                           rounds                setup / hold     setup / hold       buffers
=========================  =======  ===========  ===============  =================  ========
0.40, 0.15, 0 (release)    \-       \-           \-               +12.9 / +8.1       \-
0.40, 0.15, 0.10 (P2)      3        1,029,170    +1.3 / -8.5      +17.8 / +9.0       580
0.40, 0.25, 0.10 (T1)      3        1,037,729    -9.1 / -7.8      -16.4 / +10.0      567
0.45, 0.20, 0.15 (T2)      9        1,071,517    -4.9 / -17.8     -130.5 / -249.6    781
0.40, 0.15, 0.20 (T3)      10       1,081,413    -10.3 / -15.8    +11.3 / +7.6       924
=========================  =======  ===========  ===============  =================  ========

All five ended without overflow ("extra rounds" counts the global
router's rounds to clear it; the release reserve's figure is clean-01's).
T2's repair left 361 hold endpoints
(RSZ-0064) and its last incremental route then lost 130 ps of setup and
250 ps of hold; its cause was not read. T3 needed 10 extra rounds to clear
its overflow and came out with 5 % more wire than P2.

The final revision takes no reserve on M4 to M7:

- At 20 % (``make mc-grt`` with the scratch setting), the global route
  needed 23 extra rounds to clear its overflow and read setup -738.9 ps
  and hold -363.1 ps before repair; its hold repair was still at
  -345.8 ps after 200 rounds when the run was stopped.
- At 10 % (one thread, ``GRT_ADJUSTMENTS``), it needed 10 extra rounds,
  1,069,423 um of wire (M3 at 68.7 % of its tracks), setup -350.0 ps and
  hold -159.5 ps before repair; hold repair stood at -145.8 ps on
  ``u_spine.pair[2].bank[5].u_bank_ctrl.request_wdata[0]`` (scan input)
  from its 420th to its 430th round and was stopped.

A hold miss of 150 ps that does not move with repair points at the clock
tree's own wires lengthened by the reserve, not at data paths; the paths
were not read, since neither run saved a database. With the committed
reserve the final revision's global route repairs to +9.3 ps setup and
+9.8 ps hold (mc-route-02).

Markers of the first pass
-------------------------

================  ======  ======  ======
Figure            0 %     10 %    20 %
                  (P1)    (P2)    (R20)
================  ======  ======  ======
Markers           39,193  33,284  36,613
CPU time (h:min)  7:20    7:02    9:05
Wall time (min)   40.9    37.5    48.0
================  ======  ======  ======

R20 is the whole route below. Its first pass left more markers than P2's
and took 29 % more CPU time (partly the final revision's clock stage and
global route on three threads beside it). Past 10 % the longer wires cost
more than the freed tracks give.

R20: a whole route at 20 %
--------------------------

T3's global route was routed by the release flow's route stage
(``make route``, 12 threads, seven passes), with the final revision's
stages on one to three threads beside it for the first two passes:

======  ========  ==========  =========  ==============================
Pass    Markers   Wall (min)  CPU (h:m)  clean-01 (markers, min)
======  ========  ==========  =========  ==============================
1       36,613    48.0        9:05       39,143, 30
2       10,693    67.2        12:50      11,053, 46
3       9,341     44.0        8:17       9,947, 34
4       598       25.5        4:39       848, 22
5       102       6.8         0:55       153, 7
6       21        5.6         0:16       44, 4
7       2         4.5         0:05       21, 7
======  ========  ==========  =========  ==============================

The stage took 3 h 24 min (12,245 s) with a peak of 26.6 GB, against
clean-01's 2 h 31 min. It ended with 2 markers, where clean-01 ended with
21. Beside it ran, one after the other, the final revision's clock stage
and two global-route trials (one to three threads, to 18:06) and then a CI
dry run on three threads (from 18:11), so neither the wall times nor the
CPU times are those of an idle machine (a thread's CPU time grows too when
the cores are shared). On this evidence the reserve lowers the later
passes' markers a little and does not shorten the route; a run on an idle
machine would settle its time.

The ECO stage on R20
--------------------

``make eco`` ran on R20's routed database on 12 threads. The extracted
route read setup -36.2 ps and hold +0.3 ps (clean-01: -44.7 ps setup); no
clock leaf read over 55 ps of slew, so no repeater was added; repair
changed 35 cells and took the wires out of 54 nets (82 nets to route).
Its first attempt routed without DRT-1231: 657, 33, 21, 1, 1 and 1
markers in six passes, 28.3 min for the attempt (extraction 1.5 min
before it), at a peak of 30.7 GB, the highest of any stage so far. The
one marker left is a metal-spacing marker on M2 between net8353 and the
memory ``u_spine.pair[2].bank[5].u_bank_ctrl.u_sram.u_sram`` at x 75.04,
y 90.71 um, which the stage's bounded passes did not clear; the layout
was taken no further (no fill, views or sign-off run), and its setup
after repair was not read in this study.

This says nothing of DRT-1231's cause: R20's layout is not clean-01's, the
route stopped on no pin, so the register named in clean-01
(``u_core0.u_write_buffer.slot1[110]``) was not read here, and ``scripts/eco_pin_context.py``,
written to list the cells around such a pin before and after the ECO's
placement, had no pin to read. The defect stays open.

Conclusion
----------

- The router's memory is its own data; there is no allocator setting that
  lets the two revisions' routes run side by side on this machine. The
  ECO stage's route peaked higher still (30.7 GB on R20).
- A reserve on M4 to M7 cannot go into the release flow as it stands: the
  base takes 10 % with 15 % fewer first-pass markers, but the final
  revision's global route at 10 % and 20 % leaves a hold miss of 150 to
  350 ps that repair does not move, and 20 % gives the base more markers
  than 10 %. A reserve for the base alone would make the two revisions'
  settings differ, and was not tried in a whole route.
- The detailed route's time is therefore still set by the count of
  markers in dense rows of M2 and M3 (route-probe-01), not by the reserve.

What was not done
-----------------

The final revision's clock paths under the reserve were not read. No whole
route ran at 10 %. R20's ECO left one marker and was not finished,
extracted or signed off. ``make signoff`` was not run.
