route-12: the router's schedule without its third pass, and the ECO's pin access
==================================================================================

The detailed route is the longest stage of ``make signoff``, and its third
pass does the least: in clean-01 it took 34 minutes to bring 11,053 markers
to 9,947, where the fourth pass took 22 minutes to reach 848
(``clean_01.rst``). This run routes the base revision's global route with the
router's own passes in the router's own settings, the third left out, and
reads the pin access that the ECO stage works with, for the DRT-1231 stop of
the ECO's first attempt.

Inputs
------

The base revision was laid out again from an empty build folder at commit
ec484d7's stage scripts, beside the final revision's front end (``make -j2 grt
mc-grt``, 7 threads each). Both repeated their earlier figures: 4,388 hold
buffers and +12.9 / +8.1 ps at global route for the base (clean-01), 4,652
hold buffers and +9.3 / +9.8 ps for the final revision (mc-route-02).

This machine ran the same stages 1.4 to 1.8 times slower than clean-01's:
global placement 13.7 min against 7.4 (beside the other revision's), clock
tree 9.9 against 6.9, global route 11.2 against 6.9, and the route's first
two passes 106.4 min against 76.6. Times below are this machine's.

The schedule
------------

The router's passes are the rows of its strategy table (OpenROAD's drt,
``FlexDR.cpp``, ``strategy()``): the first three rip up every net of each
window that holds a marker (window offsets 0, -2 and -5 gcells), and from the
fourth on only the nets at markers, with a marker cost. ``flow/route.tcl``
keeps these rows and, with ``ROUTE_SCHEDULE=skip3``, routes rows 0, 1, 3, 4,
5, 6 and 7 one pass each with ``detailed_route -single_step_dr`` and
``drt::step_dr``: seven passes, as the release flow's ``ROUTE_PASSES=6``
gives the router's own schedule. ``make route``, 12 threads, from the saved
global route, beside a CI dry run on 3 cores for its first 64 minutes:

=====  ===========================  ========  ========  ======================
Pass   Router's row                 Markers   Minutes   Route-11c, same input
=====  ===========================  ========  ========  ======================
1      0, every net, offset 0       39,193    43.4      39,193
2      1, every net, offset -2      11,051    63.0      11,051
\-     2, every net, offset -5      \-        \-        9,774
3      3, at markers, offset 0      1,030     27.8      1,009 (its fourth)
4      4, at markers, offset -1     168       11.9      170 (fifth)
5      5, at markers, offset -2     75        8.1       68 (sixth)
6      6, at markers, offset -3     22        21.9      56 (seventh)
7      7, at markers, offset -4     1         3.7       \-
=====  ===========================  ========  ========  ======================

The stepped route repeats the router's own first two passes to the marker,
as route-probe-01's P5 had shown for the first. From 11,051 markers the pass
at the markers reaches 1,030, what the router's own schedule reaches one pass
later, after its third, so that pass is left out at no cost in markers: the
route ends at 1 marker (a metal spacing marker on M4 at the memory of pair 1,
bank 2), against 56 in route-11c and 21 in clean-01. The stage took
3 h 02 min in all at a peak of 26.6 GB (``build/backend/stages.txt``).

The router's own schedule was not run on this machine, so its saving is an
estimate: from about 11,050 markers, clean-01's router took 74 minutes over
its last five passes to 21 markers, which at this machine's ratio for the
first two passes (1.39) is about 103 minutes, against 73.4 here; that is
about 30 minutes saved on this machine, or 22 at clean-01's speed, per
detailed route.

The ECO's pin access
--------------------

Release 1.0's base ECO stopped its first route with DRT-1231 on
``u_core0.u_write_buffer.slot1[110]/SI``, an SDFHx1 that the ECO does not
change, and the stage routed on its retry. The router raises DRT-1231 when
a net's wire reaches a pin inside the window being routed and none of the
pin's access points lies in that window (``FlexDR_init.cpp``,
``initNet_term_helper``). A wire made in the route lands on one of the pin's
access points, so the stop needs the ECO's router session to find other
access points for an unchanged cell than the route's session did. Two ways
for that were read in the router's source and tried on this layout:

* The clock nets' non-default rules, which the ECO stage takes off for its
  route. The router gives a cell with a pin on such a net a pin-access class
  of its own only when it does not taper those nets at pins
  (``FlexPA_unique.cpp``, ``AUTO_TAPER_NDR_NETS``, on by default).
  ``scripts/ndr_pin_access.tcl`` found pin access on the clock stage's
  database with the rules kept and taken off: 381 classes both ways, and
  ``scripts/access_point_shift.py`` read no pin of 201,662 whose preferred
  point moved. Not the cause.
* The routed wires, which the ECO's session holds when it finds pin access,
  where the route's session did not; the router checks each candidate point
  against the design's shapes around it (``FlexPA_acc_point.cpp``). With
  ``ECO_ACCESS=check`` the ECO stage ran ``pin_access`` on its legalized
  placement, with the wires in place, and compared it with the routed
  database's: of 203,210 connected signal pins, no pin of an unchanged cell
  lost an access point (1 preferred point moved, on one of the 20 cells
  that the ECO changed). Not the cause on this layout either.

``scripts/access_point_shift.py`` reads each class's points in place and
fails unless every pin's preferred point turns up in its class; it was seen
to fail on a database without pin access (the repair stage's
``3_5_repair.odb``) and on a missing file.

The check then had that run's route keep the session's pin access
(``detailed_route -no_pin_access``) in place of finding its own: its first
pass stood at 18,862 markers at 70 % after 23 minutes, where the second attempt of
eco-11c-03 left 751 after its first pass on route-11c, and it was stopped. The check
stays a trial setting without that option; the DRT-1231 stop on release
1.0's layout is still not explained, and the pin's context after the ECO on
that layout was not read, since that layout was not made again.

The stage was then run as committed (``make eco``, no trial setting,
12 threads) on route-12's route. The extracted route read setup -42.1 ps
and hold +2.5 ps; three clock-leaf repeaters and repair changed 20 cells,
leaving setup +6.8 ps and hold +5.4 ps before the new wires; and the first
attempt routed the 55 nets without DRT-1231, to 339 / 26 / 8 / 0 markers in
four passes. The attempt took 23.0 min at a peak of 28.2 GB, the extraction
1.3 min. No stage after it (fill, GDS, views, sign-off run, own checks) was
run on this layout.

Fill, views, sign-off and own checks
------------------------------------

In the next working session the build folder was still there, and
``make signoff-base`` (3 threads, one check at a time, beside the final
revision's route) took route-12's ECO database on, from commit ec617c3's
flow: fill and final database 4.6 min, GDS 0.4 min, views 8.1 min, the
whole sign-off run 72.5 min at ``-j 3`` (peak 10.2 GB), then the other
own checks and self-tests 66 min, one after the other.

.. code-block:: text

   SIGNOFF PASS l2x_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its nearest items: setup +3.1 ps at func SS (``u_spine.port[2].u_window.oldest[0]``
to a clock gate's enable; clean-01: +15.3 ps), hold +1.2 ps at FF
(``u_spine.port[3].u_window.slot[1].wdata_q[120]`` to ``wdata_q[124]``'s scan
input), clock slew at TT 54.9 ps (limit 60), port registers at most 37.0 ps
from the mean at FF (limit 58.8), static drop 2.60 % and 2.48 %, 0 routing
violations, opens or shorts, power 89.17 mW on the workload at TT
(estimate), 901,145 um of wire.

Of the twelve own checks and self-tests, eleven passed: 16 of 16 scan chains, idle power
8.52 %, utilization 42.17 %, SLVT 10.40 % of 55,138 cells, the committed
feed points, the X check and every self-test. ``make clock-report-final``
failed at SS:

.. code-block:: text

   clock: insertion delay min 322.8 ps, mean 357.2 ps, max 410.2 ps
   clock: skew 87.4 ps, limit 80.0 ps
   clock: 2746 port registers, at most 34.4 ps from the mean
   CLOCK FAIL

The 11 latest registers (393.4 to 410.2 ps) are the ones that the ECO
stage's three leaf repeaters (``clock_repeat_0`` to ``_2``, BUFx12f) took
off ``clknet_4_10__leaf__39720_``, the leaf that read 66.1 ps of clock slew
at SS; every other register read 322.8 to 387.7 ps. That leaf's driver
(``clkbuf_4_10__f__39720_``, BUFx16f) is fed through one of the clock
stage's delay buffers (``clock_delay_344``, BUFx4), which the tree's
balance put there when the leaf read early on placement estimates. The
repeater adds a buffer to its loads' path behind the delay buffer, so
those loads come last, and the hold item above is one of them. In
clean-01 the same leaf got the same three repeaters and the skew read
74.2 ps; this route's wires took the rest. Timed on placement estimates
(a scratch session on this final database), the leaf's registers read
364.7 to 393.8 ps with the repeaters, and 335.6 to 364.8 ps with the
repeaters and without the delay buffer.

The ECO stage now takes that delay buffer out where it repeats a leaf
whose driver is fed through a ``clock_delay_*`` buffer that feeds nothing
else (``flow/eco.tcl``). Its session, stopped before the route
(``ECO_NO_ROUTE=1``, in a scratch folder), took ``clock_delay_344`` out and
changed 21 cells.

The sign-off run wrote its figures to ``runs/signoff.csv``; they are not
committed there, since this layout failed an own check, and stand above.

What was not done
-----------------

The final revision was not routed with this schedule in this run (see
mc-route-04), and the default of ``ROUTE_SCHEDULE`` is still the router's
own schedule.
