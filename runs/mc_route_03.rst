mc-route-03: the final revision routed, repaired and signed off
===============================================================

The build folder of mc-route-02 (``mc_route_02.rst``) survived the stop
between working sessions, with every database of both revisions up to the
base's views and the final revision's global route. This run went on from
the final revision's saved global route at commit 1bf6884, whose flow code
equals 1838c8b's (the commits between them change records and documents
only), with one make command started at 16:57:16:

.. code-block:: text

   ROUTE_FROM_GRT=1 make MC_BASE_PINS=build/l2x_slice/l2x_slice.pins.tcl mc-signoff

``mc-signoff`` builds the final revision's GDS and views and then runs its
whole sign-off and every own check. ``MC_BASE_PINS`` names the base's pin
stage file, as in mc-route-02. The views' pin file holds the same 1,855
signal pins at the same layers and places but in another format, so with
the default the copy in the final revision's folder would have changed and
make would have laid the revision out again from the pin stage. Make found
every stage up to global route current and started with the detailed route.
Nothing else ran beside it, apart from ``make clock-report`` of both
revisions (16:58 to 17:01, 2 threads) and a ``signoff run --release`` of the
base revision (18:13 to 18:58, ``-j 3``), which slowed the route's second
and third passes.

Wall time per stage
-------------------

===============================================  ========  ===========
Stage                                            Ends      Wall time
===============================================  ========  ===========
Detailed route, seven passes (12 threads)        19:05:13  2 h 08 min
ECO stage: extraction and one attempt            19:21:03  15.8 min
Fill, final database, DEF, netlist, SPEF         19:22:50  1.8 min
GDS                                              19:22:59  0.2 min
Hand-off views (12 files)                        19:28:32  5.6 min
Whole sign-off run, ``-j 8``                     19:47:15  18.7 min
Own checks                                       20:19:08  31.8 min
===============================================  ========  ===========

Detailed route
--------------

=====  ========  =======  ===========  ================
Pass   Markers   Minutes  Peak memory  Base, clean-01
=====  ========  =======  ===========  ================
1      38,146    25.8     22.7 GB      39,143
2      11,114    43.0     25.7 GB      11,053
3      9,796     30.3     25.7 GB      9,947
4      878       18.6     25.7 GB      848
5      148       5.8      25.7 GB      153
6      36        2.1      25.7 GB      44
7      12        1.1      25.7 GB      21
=====  ========  =======  ===========  ================

The first two passes repeat mc-route-02's counts exactly. The 12 markers
after the last pass stand in five places: three groups of M2 end-of-line
markers (near x 54.7 um, y 103.8 um, x 100.3 um, y 197.6 um, and y 205.1
um), one M4 spacing at x 30.5 um, y 87.9 um by a pin of bank 4's macro, and
one M3 spacing to a VDD strap at x 98.8 um, y 92.6 um.

ECO stage
---------

On the extracted route, before any change: setup -27.0 ps (TNS -33.3 ps)
and hold +2.2 ps. No clock leaf read over 55 ps at SS (worst 48.7 ps), so no
clock repeater was added. Repair added 7 slew buffers, 1 load-splitting
buffer and 17 hold buffers and resized 4 cells (2 up, 2 to another Vt), 29
cells in all, reaching setup +5.1 ps and hold +5.0 ps in its own estimate.
The route took the wires out of 42 nets and routed 67 to no marker in six
passes and 12.6 minutes (512, 62, 30, 1, 1, 0), at a peak of 27.4 GB,
clearing the detailed route's 12 markers as well. DRT-1231 did not appear:
the stage's first attempt passed. The final stage's own report read setup
+5.4 ps and hold +4.9 ps.

Sign-off and own checks
-----------------------

.. code-block:: text

   SIGNOFF PASS l2x_slice_mc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The items nearest their limits, with the base's clean-01 beside them:

=================================  =====================================  ===================
Item                               mc-route-03                            clean-01 (base)
=================================  =====================================  ===================
Setup, func SS                     +5.4 ps, a window's valid flag to a    +15.3 ps
                                   fine clock gate's enable
Hold, FF                           +1.4 ps, a scan input port to a bank   +1.3 ps
                                   controller's scan input
Clock slew at registers, TT        46.9 ps, no pin over 60                44.2 ps
Port registers' arrival, FF        40.0 ps from the mean (limit 58.8)     34.6 ps
Slew, SS                           no pin over, worst 303.5 ps            282.7 ps
Static drop, VDD and VSS           2.62 % and 2.49 % (estimates)          2.60 % and 2.48 %
Power on the workload, TT          88.91 mW (estimate)                    89.17 mW
Routing, LVS                       0 violations, opens or shorts          the same
DRC                                0 beyond the stock classes, deck on    the same
                                   65 of 325 windows
Frozen outline, pins, pin order    0 changes against the base's final     not applicable
                                   database
=================================  =====================================  ===================

The own checks on the final layout, in the order ``make mc-signoff`` ran
them:

========================================  ==========================================================
Check                                     Result
========================================  ==========================================================
``power-sources-check``                   the committed feed points equal the grid as built
``scripts/xcheck.sh``                     1 passed, 0 failed (the patched RTL)
``scripts/scan_shift.sh``                 16 of 16 chains, 9,767 flops, longest 611
``scripts/idle_power.sh``                 9.83 % (2.273 of 23.133 mW of standard-cell power)
``scripts/utilization.tcl``, 3_3_gpl      42,994 cells, 7,219.4 um2, 42.24 %
``scripts/slvt_share.tcl``, 6_final       9.09 % of 53,613 cells (limit 32 %)
``make clock-report-final``               skew 74.6 ps SS and 64.3 ps FF (limit 80); port registers at most 39.5 and 41.4 ps from the mean
``make lef-compare``                      the two revisions' abstracts have the same outline and 1,857 pins with the same directions, layers and shapes
``make lef-compare-selftest``             the comparison failed on the moved pin, as it must
========================================  ==========================================================

Of the 9,767 registers, 12 in core 1's command decoder (``held_data``) hang
on a buffer that repair after the tree put on their leaf net
(``wire9490``), not on one of the tree's ``clkbuf`` cells; the clock report
counts them as off the tree's buffers and includes their arrivals in the
skew. A ``signoff run --release`` of the final layout afterwards (20:16,
``-j 6``) ended ``SIGNOFF PASS l2x_slice_mc: 30 passed``, its record check
comparing the figures with ``signoff.csv``.

What this run decided and what it did not
-----------------------------------------

* The final revision closes on the base's floorplan, outline and pins by
  the base's stage scripts, with no setting changed: ``SIGNOFF PASS`` with
  its [frozen] table holding outline, pins and pin order to the base's
  final database.
* The detailed route leaves fewer markers than the base's (12 against 21),
  and the ECO routed its changes in one attempt.
* Setup has 5.4 ps to spare and hold at FF 1.4 ps: the thinnest margins
  of the run.
* Not run here: ``make signoff`` (both revisions) in one invocation from a
  clean checkout. The base half ran whole in clean-01; the final half ran
  from an empty build folder to global route in mc-route-02 and from its
  saved global route to the end here, with the same flow code.
