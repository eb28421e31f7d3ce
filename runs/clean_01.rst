clean-01: the base revision by make signoff-base from an empty build folder
===========================================================================

The machine's stop at the end of the previous working session took the
whole build folder, so every stage of the base revision was built again by
``make signoff-base`` at commit 1838c8b, from an empty ``build/`` and a
working tree equal to the commit (no change, no file outside git), started
at 11:15:38. The target builds every stage to the GDS and the hand-off
views, runs ``signoff run signoff/l2x_slice.toml -j 8 --record``, then every
own check on the final layout. The stages ran on 8 threads up to global
route, the detailed route and the ECO stage on 12 (the defaults of that
commit: ``ROUTE_THREADS=12``, ``ROUTE_PASSES=6``). From 11:20 to 11:50 the
final revision's front end (``mc_route_02.rst``) and from 11:16 to 11:45 a CI
dry run shared the machine.

Wall time per stage
-------------------

Read off the make log's time stamps and the databases' times:

===============================================  ========  ===========
Stage                                            Ends      Wall time
===============================================  ========  ===========
Synthesis (``1_synth.v``)                        11:17:31  1.9 min
Floorplan, macros, pins, taps, grid, scan        11:19:07  1.6 min
Global placement                                 11:26:32  7.4 min
Detailed placement and repair                    11:28:23  1.9 min
Clock tree and repair                            11:35:15  6.9 min
Global route and repair                          11:42:09  6.9 min
Detailed route, seven passes                     14:13:38  2 h 31 min
ECO stage: extraction and two attempts           14:50:03  36.4 min
Fill, final database, DEF, netlist, SPEF         14:51:20  1.3 min
GDS                                              14:52:27  1.1 min
Hand-off views (12 files)                        14:57:08  4.7 min
Whole sign-off run, ``-j 8``                     15:16:56  19.8 min
Own checks and their self-tests                  15:49:20  32.3 min
===============================================  ========  ===========

Global route
------------

Every figure at global route equals route-11b's (``route_11.rst``): overflow
0 with the committed reserve, 542 repair buffers in 260 nets, and setup and
hold at +12.9 ps and +8.1 ps. The placement therefore repeats route-11's
although its stages before global route ran on 8 threads here and on 4
there.

Detailed route
--------------

=====  ========  =======  ===========  =========
Pass   Markers   Minutes  Peak memory  route-11c
=====  ========  =======  ===========  =========
1      39,143    30.2     24.2 GB      39,193
2      11,053    46.4     27.1 GB      11,051
3      9,947     33.8     27.1 GB      9,774
4      848       22.0     27.1 GB      1,009
5      153       7.1      27.1 GB      170
6      44        4.3      27.1 GB      68
7      21        6.7      27.1 GB      56
=====  ========  =======  ===========  =========

The route did not repeat route-11c's counts exactly, though the global
route did. The one difference known between the two: route-11c routed
route-11b's saved ``5_1_grt.odb`` in a session of its own
(``ROUTE_FROM_GRT=1``), and this one routed on in the session that made the
global route.
Its 21 markers lie where route-11c's did: 12 at channel B1's mouth into the
spine (x 75.4 to 76.2 um, y 98.1 to 98.4 um, and x 56.0 um, y 98.4 um),
8 at x 55.5 to 57.6 um, y 139.0 to 139.8 um (three shorts and five to be
checked again), and one short at x 98.7 um, y 196.8 um, with two end-of-line
markers at x 9.4 um, y 180.4 um beside core 1's queue macro pins.

ECO stage
---------

On the extracted route, before any change: setup -44.7 ps (TNS -104.7 ps)
and hold +2.6 ps. With ``leaf_slew_limit`` at 55 ps, one leaf net read
65.7 ps at SS and got three repeaters (``clock_repeat_0`` to ``_2``,
BUFx12f), after which the worst register clock slew read 47.6 ps at SS on
the changed nets without their wire loads. Repair added 4 slew buffers, 4
load-splitting buffers and 4 hold buffers and resized 8 cells (3 up, 5 to
another Vt), 21 cells in all, reaching setup +7.4 ps and hold +5.2 ps in its
own estimate.

The first attempt's route stopped in its third pass (449, then 53 markers)
with DRT-1231 on ``u_core0.u_write_buffer.slot1[110]$_DFFE_PP_/SI``, the
same pin as in the first attempt of eco-11c-03 on route-11c. That register stands at
x 52.4 um, y 236.5 um in core 0's write buffer, and the nearest cell that the
ECO changed (``hold16947``) stands 33 um away, so no new neighbour took its
access; why the router's session finds no access point there is not
known. The second attempt took the wires of the register's
five nets out too (its clock leaf and four signal nets) and routed 55 nets
to no marker in six passes and 15.4 minutes (480, 53, 23, 6, 6, 0), at a
peak of 28.7 GB.

Sign-off and own checks
-----------------------

.. code-block:: text

   SIGNOFF PASS l2x_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its items nearest their limits are in ``signoff.rst``: setup +15.3 ps at
func SS (a window's oldest flag to a fine clock gate's enable), hold +1.3 ps
at FF (a scan input port to a bank controller's scan input), clock slew at
TT 44.2 ps with no pin over 60, no slew or capacitance pin over its limit,
static drop 2.60 % and 2.48 %.

The own checks on the final layout, in the order ``make signoff-base`` ran
them:

========================================  ==========================================================
Check                                     Result
========================================  ==========================================================
``power-sources-check``                   the committed feed points equal the grid as built
``scripts/xcheck.sh``                     1 passed, 0 failed
``scripts/scan_shift.sh``                 16 of 16 chains, 9,784 flops, longest 612
``scripts/idle_power.sh``                 8.51 % (1.934 of 22.727 mW of standard-cell power)
``scripts/utilization.tcl``, 3_3_gpl      44,609 cells, 7,207.3 um2, 42.17 %
``scripts/slvt_share.tcl``, 6_final       10.40 % of 55,141 cells (limit 32 %)
``make clock-report-final``               skew 74.2 ps SS and 61.6 ps FF (limit 80); port registers at most 33.7 and 35.8 ps from the mean
Self-tests                                xcheck, visibility (2 faults), scan shift and idle power (2 faults): each check failed on its planted fault
========================================  ==========================================================

What this run decided and what it did not
-----------------------------------------

* ``make signoff-base`` builds the base revision from an empty build folder
  to ``SIGNOFF PASS`` with every own check passing, in 4 hours 34 minutes
  on this machine (11:15:38 to 15:49:20), two and a half of them in detailed routing.
* The ECO's leaf repeaters starting at 55 ps at SS close clock slew at TT,
  the check that route-11c left open, with no other check losing its pass.
* DRT-1231 on the same untouched register came back in the ECO's first
  attempt, far from any changed cell; its cause inside the router is not
  found, and the stage's retry passes it.
* Hold at FF has 1.3 ps to spare: the narrowest margin of the run.
* Not run here: ``make mc-signoff``, so ``make signoff`` (both revisions)
  has not run whole from an empty build folder. ``make clock-report`` after
  the tree was run afterwards on this run's saved tree database (commit
  1bf6884, the same flow code): skew 70.7 ps SS and 54.7 ps FF, port
  registers at most 39.8 and 35.2 ps from the mean, with placement
  parasitics; each figure equals route-11b's.
