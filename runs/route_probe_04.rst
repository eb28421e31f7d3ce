route-probe-04: freed memory that the router's process kept, and a heap trim
============================================================================

Route-probe-01 found the router's memory rising through each pass and not
falling, and route-probe-02 read it as the router's own live data, since
four malloc arenas in place of one for each thread left the peak within
0.6 GB. Route-probe-03 found that each of a pass's four groups of windows
holds its workers until the group ends. If the workers are freed at each
group's end, the memory between groups is not live: this study reads how
much of it the C library keeps, and tries a trim of the process's heap.

Every probe routes the base's saved global route of route-12 (commit
ec484d7's stages, ``build/l2x_slice/5_1_grt.odb``) with
``scripts/route_probe.sh`` on 12 threads, ``ROUTE_SCHEDULE=skip3`` (the
default), alone on the machine of route-12 and mc-route-04 except for the
CI dry run below (3 threads, from 11:55). Route-12 routed the same global
route with the same schedule on 12 threads, beside other jobs.

Probes
------

=====  ==========================================  ======================================
Probe  Setting                                     Run
=====  ==========================================  ======================================
T1     ``GLIBC_TUNABLES=glibc.malloc.mmap_         first pass, stopped at 17 min
       threshold=131072:glibc.malloc.trim_
       threshold=131072``
T2     trim library, first version                 first pass, stopped at 11 min
T3     trim library, every 20 s                    first pass, then stopped in the second
T4     trim library, every 20 s                    whole route (PROBE_PASSES=6)
=====  ==========================================  ======================================

T1: a fixed threshold of 128 kB sends every large block to its own map,
which the C library hands back when it is freed. The memory at 20 % of the
first pass was 14.05 GB against route-12's 14.07 GB, and after the first
group's end the threads' arenas grew from 7.0 to 9.4 GB while the large
maps fell from 5.1 to 1.0 GB: the workers' data is mostly small blocks,
which the threshold does not reach. At 15.5 min, a call of
``malloc_trim(0)`` in the process (gdb, ``call (int)malloc_trim(0)``)
took its resident memory from 18.4 to 10.3 GB at once, and the route went
on. So 8 GB of what the process held in the middle of the first pass was
free memory that the C library kept resident.

The trim library
----------------

``flow/trim/malloc_trim.c`` is a shared library that starts a thread when
it is loaded (``LD_PRELOAD``) and calls ``malloc_trim(0)`` every
``L2X_TRIM_SECONDS`` seconds (20 in the flow). The call hands the free
pages of every arena back to the system; it moves no block and changes no
allocation. T2 loaded its first version, which took ``LD_PRELOAD`` out of
the environment after starting its thread. The ``openroad`` command on
this machine is a shell script that starts the program, so that version
loaded only into the shell and not into the router (its memory at 10 min,
16.3 GB, is the untrimmed route's); T2 was stopped and the library keeps
``LD_PRELOAD`` in place.

T3 and T4 ran with the library in the router's process (``/proc/PID/maps``
lists it). Memory at the end of each group of windows, and after it:

=========================  =====================  ===================  ====================
Group                      T3, peak               T3, after the group  Route-12 (untrimmed)
=========================  =====================  ===================  ====================
Pass 1, first              15.2 GB (4.7 min)      5.4 GB               16.0 GB
Pass 1, second             17.2 GB                5.2 GB               18.6 GB
Pass 1, third              19.8 GB                5.4 GB               21.2 GB
Pass 1, fourth             22.1 GB (router's own  3.7 GB               23.0 GB (peak),
                           peak 22.55 GB)                              20.3 GB after
Pass 2, first to third     22.4, 22.8, 22.5 GB    6.1, 4.9, 5.4 GB     23.9 to 26.0 GB
=========================  =====================  ===================  ====================

The first pass left 39,193 markers in T3, T4 and route-12, so the trim
changes nothing that the router computes. It ran in 36.8 min in T3
(processor time 6 h 59 min) and 33.0 min in T4 (6 h 12 min), against
route-12's 43.4 min (8 h 11 min) beside other jobs: the trim costs no time
that these runs show.

What the memory is
------------------

Within a group the memory rises as its workers finish, since each keeps
its data until the group ends, and the later groups hold more, as their
windows' margins reach the wires of the groups before them. That part is
live: the trimmed route still peaks at 22.5 to 22.8 GB at the last
groups' ends. Between groups the untrimmed route stayed at 20 to 21 GB,
of which the trimmed one shows only 4 to 6 GB to be live; the rest was
freed workers' memory that the C library kept. Route-probe-02's reading
holds for the peak and not for the memory between groups.

For the release flow:

* A route with the trim still peaks at about 22.5 GB, so two routes side
  by side (45 GB at coincident group ends) do not fit the machine's
  47 GB with the other lane's stages beside them. ``make signoff`` keeps
  the routes one after the other.
* Between groups and after the every-net passes, the route holds 4 to
  6 GB, so the stages beside a route (the other revision's front end,
  views, sign-off run of about 10 GB and own checks) have 40 GB of room
  for most of its time in place of about 20.

The route and ECO stages of ``flow/backend.mk`` load the library
(``ROUTE_ENV``), and ``make trim-check`` (in ``ci-flow`` and first in
``make signoff``) builds it and proves on a test program that it hands
freed memory back, with a self-test that fails with the thread off.

The whole route (T4)
--------------------

T4 routed the whole of route-12's global route with the trim, to the same
markers after every pass, so that two routes of one saved global route at
12 threads gave the same figures through all seven passes:

=====  ============================  ========  ==============  =============  ===============
Pass   Router's row                  Markers   T4 minutes      Route-12       T4 memory at
                                               (processor)     minutes        the pass's end
=====  ============================  ========  ==============  =============  ===============
1      0, every net, offset 0        39,193    33.0 (6 h 12)   43.4           7.4 GB
2      1, every net, offset -2       11,051    60.6 (11 h 19)  63.0           11.6 GB
3      3, at markers, offset 0       1,030     25.9 (4 h 52)   27.8           4.4 GB
4      4, at markers, offset -1      168       11.8 (1 h 29)   11.9           4.6 GB
5      5, at markers, offset -2      75        7.1 (0 h 20)    8.1            2.6 GB
6      6, at markers, offset -3      22        16.6 (0 h 17)   21.9           2.3 GB
7      7, at markers, offset -4      1         3.0 (0 h 04)    3.7            2.3 GB
=====  ============================  ========  ==============  =============  ===============

The stage took 2 h 39.8 min (9,588 s) against route-12's 3 h 02 min
beside other jobs, at a peak of 22.8 GB sampled (the router's own figure
22.97 GB) against 26.6 GB. The third pass's groups peaked at about
17.5 GB, and from the fourth pass on the process held under 5 GB.

The sixth pass ran on one thread: 17 processor-minutes in 16.6 minutes of
wall time (route-12: 22.7 in 21.9), for 75 markers down to 22, and the
fifth and seventh on one to three. About 25 minutes of each base route
thus leave 11 of the 12 threads idle; which windows take that long was not
read.

What was not done
-----------------

* The ECO stage was run once with the library on route-12's routed
  database, 7 threads: its repair repeated eco-12b's (21 cells changed,
  wires taken out of 44 nets, 56 nets to route), and it was stopped in its
  route's first pass for the end of the working session, so its memory
  with the trim is not measured; the stage loads the library as the route
  does.
* The final revision was not probed; its route peaked at 26.2 GB
  untrimmed (mc-route-04).
* Two routes were not run side by side. With the trim their sum peaks
  only where both reach a group's end together; a stage that held one
  route back while the other's group ends near the machine's memory
  (both stay resident while stopped) could let them overlap, but it is
  not written.
