mc-route-04: the final revision routed without the router's third pass
======================================================================

The final revision had not been routed with ``ROUTE_SCHEDULE=skip3``
(``route_12.rst``). This run routes its saved global route that way, runs
its ECO stage with the leaf-repeater change of commit e5636a3, and then
takes both revisions on through fill, views, sign-off and every own
check, the base from route-12's route with its ECO stage run again.

Inputs
------

The build folder of route-12 survived the stop between working sessions,
with the final revision's global route of that session (commit ec484d7's
stages: 4,652 hold buffers, +9.3 / +9.8 ps, as in mc-route-02). The
machine was the same as route-12's, 1.4 to 1.8 times slower than
clean-01's.

Detailed route
--------------

``ROUTE_SCHEDULE=skip3 make mc-routed`` on 12 threads, from 03:17, beside
route-12's base sign-off run and own checks (3 threads) and, from 05:07,
probe W14 of route-probe-03 (2 threads):

=====  ===========================  ========  ========  =====================
Pass   Router's row                 Markers   Minutes   mc-route-03 (router's
                                                        own schedule)
=====  ===========================  ========  ========  =====================
1      0, every net, offset 0       38,146    41.9      38,146
2      1, every net, offset -2      11,114    62.4      11,114
\-     2, every net, offset -5      \-        \-        9,796
3      3, at markers, offset 0      729       39.3      878 (its fourth)
4      4, at markers, offset -1     106       10.9      148 (fifth)
5      5, at markers, offset -2     10        3.5       36 (sixth)
6      6, at markers, offset -3     8         2.2       12 (seventh)
7      7, at markers, offset -4     8         1.1       \-
=====  ===========================  ========  ========  =====================

The first two passes repeat mc-route-02's and mc-route-03's counts
exactly. From 11,114 markers the pass at the markers reached 729, fewer
than the router's own schedule reached one pass later, and the route ended
at 8 markers against mc-route-03's 12. The stage took 2 h 43 min
(9,801 s) at a peak of 26.2 GB, against route-12's 3 h 02 min for the base
on the same machine; its passes used 28 processor-hours (7 h 43 min and
11 h 48 min for the first two).

ECO stage
---------

``make mc-routed`` then ran the ECO stage, 12 threads. On the extracted
route: setup -27.7 ps (TNS -38.9 ps) and hold +1.1 ps. No clock leaf read
over 55 ps at SS (worst 45.9 ps), so no repeater was added and no delay
buffer taken out. Repair added 6 slew buffers, 1 setup buffer and 24 hold
buffers and resized 4 cells (repair's own tables), reaching setup
+5.1 ps and hold +5.0 ps in its own estimate; the stage counted 35 cells
new, moved, resized or removed, and took the wires out of 46 nets (77 nets
to route). The first attempt routed without DRT-1231, to 381, 29,
27, 6, 6 and 0 markers in six passes, clearing the route's 8 markers too:
30.0 min at a peak of 28.7 GB, the extraction 1.2 min before it.

The base's ECO stage again (eco-12b)
------------------------------------

Then one make command took both revisions on, two lanes side by side:

.. code-block:: text

   make -k -j 2 signoff-base mc-signoff ROUTE_THREADS=7 NUM_CORES=6 MC_NUM_CORES=5 \
       BASE_SIGNOFF_THREADS=6 SIGNOFF_THREADS=5 BASE_CHECK_JOBS=3 CHECK_JOBS=3

``flow/eco.tcl`` had changed since route-12's ECO, so make ran the base's
ECO stage again on route-12's routed database, 7 threads. On the extracted
route, as before: setup -42.1 ps, hold +2.5 ps, and the leaf
``clknet_4_10__leaf__39720_`` at 66.1 ps of clock slew at SS. The stage
gave it the same three repeaters and took out its driver's delay buffer
``clock_delay_344`` (BUFx4). Repair's own tables: 4 slew buffers, 2 setup
buffers, 9 resizes and 2 pin swaps, 3 hold buffers, reaching setup +6.8 ps
and hold +5.1 ps in its own estimate; the stage counted 21 cells new,
moved, resized or removed. The
first attempt routed 56 nets without DRT-1231 to 350, 15, 6 and 0 markers
in 32.9 min at a peak of 26.0 GB, the extraction 1.1 min before it.

The final revision's lane waits in make for the base's ECO stage (the rule
that keeps two routes apart), so the final revision's fill, GDS and views
were made by a second make command on 5 threads while the base's ECO
routed (06:47 to 06:57); the lanes' make then found them current.

Sign-off and own checks
-----------------------

Both revisions' own checks ran side by side, three at a time in each lane.
The two sign-off runs take one lock in ``make``, so that their records
are written one after the other; the base's run waited for the final
revision's, and to end within the working session it was stopped in its
wait (the lane then counted it as failed) and run by hand beside the
final revision's, without ``--record`` and into a folder of its own:

.. code-block:: text

   signoff run signoff/l2x_slice.toml -j 5 --out /var/cache/l2x/signoff_base_b

The final revision's run (``--record``, ``-j 5``, 07:17 to 08:13):

.. code-block:: text

   SIGNOFF PASS l2x_slice_mc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base's run (``-j 5``, 07:49 to 08:30; its record item compared its
figures with ``runs/signoff.csv`` and passed):

.. code-block:: text

   SIGNOFF PASS l2x_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=================================  ============================  ============================  ====================
Item                               eco-12b (base)                mc-route-04 (final)           Release 1.0
                                                                                               (clean-01 /
                                                                                               mc-route-03)
=================================  ============================  ============================  ====================
Setup, func SS                     +3.7 ps, a window's oldest    +5.4 ps, a window's oldest    +15.3 / +5.4 ps
                                   flag to a clock gate's        flag to a clock gate's
                                   enable (route-12: +3.1 ps)    enable
Hold, FF                           +2.4 ps, a scan input port    +1.8 ps, a scan input port    +1.3 / +1.4 ps
                                   to a bank controller's scan   to a bank controller's scan
                                   input (route-12: +1.2 ps)     input
Clock slew at registers, TT        55.2 ps, no pin over 60       43.7 ps, no pin over 60       44.2 / 46.9 ps
Port registers' arrival, FF        37.0 ps from the mean         38.3 ps from the mean (limit  34.6 / 40.0 ps
                                                                 58.8)
Slew, SS                           no pin over, worst 283.2 ps   no pin over, worst 279.9 ps   282.7 / 303.5 ps
Static drop, VDD and VSS           2.60 % and 2.48 %             2.62 % and 2.49 %             2.60 / 2.62 % VDD
                                                                 (estimates)
Power on the workload, TT          89.17 mW (estimate)           88.91 mW (estimate)           89.17 / 88.91 mW
Routing                            0 violations, opens or        0 violations, opens or        the same
                                   shorts                        shorts
Frozen outline, pins, pin order    not applicable                0 changes against the base's  0 changes
                                                                 final database
=================================  ============================  ============================  ====================

The final revision's setup equals mc-route-03's (+5.4 ps), though its
route left out the third pass, and its hold is 0.4 ps better.

Own checks (``make signoff-base`` and ``make mc-signoff``'s lists; the
self-tests run in the base's lane):

=================================  ===============================  ===============================
Check                              eco-12b (base)                   mc-route-04 (final)
=================================  ===============================  ===============================
``make clock-report-final``        skew 64.9 ps SS, 63.9 ps FF;     skew 72.3 ps SS, 63.1 ps FF;
                                   port registers 34.3 / 38.5 ps    port registers 37.6 / 39.5 ps
``scripts/scan_shift.sh``          16 of 16 chains                  16 of 16 chains
``scripts/idle_power.sh``          8.52 %                           9.83 %
``scripts/utilization.tcl``        42.17 %, 44,609 cells            42.24 %, 42,994 cells
``scripts/slvt_share.tcl``         10.40 % of 55,137 cells          9.10 % of 53,619 cells
X check, feed points               pass, pass                       pass, pass
``make lef-compare`` and its       not applicable                   pass; the self-test failed on
self-test                                                           the moved pin, as it must
Self-tests (xcheck, visibility,    each failed on its planted       not run in this lane
scan shift, idle power, clock      fault, as it must
report)
=================================  ===============================  ===============================

Against route-12's layout before the change, the base's skew fell from
87.4 to 64.9 ps at SS, and the repeated leaf's registers no longer come
last: the latest register reads 387.7 ps, on ``clkbuf_split_52``, as
before the repeaters.

Setup margin of the base (read after the run)
---------------------------------------------

Eco-12b's sign-off setup of +3.7 ps is 11.6 ps under release 1.0's
+15.3 ps, on the same kind of path. Read in the sign-off run's
``timing/func/SS/setup.rpt``: ``u_spine.port[2].u_window.oldest[0]`` to
the enable of clock gate ``_74923_`` in bank controller 0 of pair 0, 13
cells and 962 ps of data. The launching register sits under the window's
coarse gate, behind six balancing buffers (``delaybuf_114`` to ``_119``,
116 ps) and a clock-stage delay buffer, and its clock arrives at 361.8 ps;
the gate's own clock pin, two levels down the tree, at 220.1 ps. So the
gating check loses 141.7 ps of clock (8.4 ps of it back as reconvergence
pessimism), as in route-11c (198 ps on its worst).

The figure is where the ECO stage's repair stops: it repairs to 5 ps of
setup in its own estimate (``repair_timing -setup_margin 5``), and reached
+6.8 ps on eco-12b and +7.4 ps on clean-01; sign-off's extraction then read
3.1 ps less on eco-12b and 7.9 ps more on clean-01. The change of the
route (without the third pass) moved the wires of these paths and the
ECO's starting point (-42.1 ps against -44.7 ps), not the design. A
larger margin in the ECO's repair would keep more, at the cost of more
changed cells; it was not tried.

Wall time
---------

Both revisions from their saved routes to the end of the checks took
2 h 34 min (06:00 to 08:34), the base's lane ending last with its
sign-off run, and each route before that about three hours on this
machine. Peak memory per stage is in the stage lines of
``build/backend/stages.txt``: route 26.2 GB, ECO 28.7 GB (final) and
26.0 GB (base), views under 1.4 GB, sign-off runs 10.1 and 10.2 GB (56 and 41 min at ``-j 5``).

What was not done
-----------------

This is not one ``make signoff`` from a clean checkout: both routes were
made beforehand, from one saved global route each, and the base's sign-off
run was started by hand. The base's sign-off run did not write
``runs/signoff.csv``, and the final revision's record there is not
committed, since release 1.0's figures stay the released ones.
