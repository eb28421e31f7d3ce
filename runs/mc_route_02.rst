mc-route-02: the final revision to global route again, from an empty build folder
==================================================================================

The build folder did not survive the machine's stop that ended mc-route-01
(``mc_route_01.rst``). This run laid the final revision out again with the
make targets of commit 1838c8b, beside the base revision's clean run
(``clean_01.rst``), from 11:20 to 11:50 on 4 threads:

.. code-block:: text

   make mc-synth MC_THREADS=3
   make mc-layout MC_BASE_PINS=build/l2x_slice/l2x_slice.pins.tcl NUM_CORES=4
   make FLOW_BUILD=build/l2x_slice_mc ... cts                  (4 threads)
   GRT_ONLY=1 make FLOW_BUILD=build/l2x_slice_mc ... route     (4 threads, without the route lock)

The base's views did not exist yet, so the pin placement came from the
base revision's pin stage (``build/l2x_slice/l2x_slice.pins.tcl``, written
by ``flow/pins.tcl`` in the same clean run) rather than from
``views/l2x_slice_pins.tcl``; no later stage moves a pin. Once the base's
views were written (clean-01, 14:52), the two files held the same 1,855
signal pins with the same names, layers and places; the pin stage's file
adds ``-force_to_die_boundary`` to each line and the views' file does not. The global route
ran outside the route lock, beside the base's detailed route.

=============================================  ===================  ===================
Figure                                         mc-route-02          mc-route-01
=============================================  ===================  ===================
Cells at the first synthesis                   43,701               43,701
Cells and area at global placement             42,994, 7,219.4 um2  42,994, 7,219.4 um2
Utilization at global placement                42.24 %              42.24 %
Leaf window at SS (``flow/cts.tcl``)           307.6 to 357.6 ps    307.6 to 357.6 ps
Hold buffers after the tree                    4,652                4,652
Global route overflow (committed reserve)      0                    0
Setup and hold WNS at global route             +9.3 and +9.8 ps     +9.3 and +9.8 ps
Reference map, 25 % on every layer: overflow   192                  192
=============================================  ===================  ===================

The reference map's final congestion report (``scripts/congestion_map.tcl``,
``MAP_ADJUST="M2-M7 0.25"``, five rounds, on ``4_cts.odb``):

.. code-block:: text

   M3              626328        430037           68.66%             0 /  2 / 33
   M4              477086        187491           39.30%             2 /  0 /  7
   M5              586459        358720           61.17%             0 /  2 / 103
   M6              520118        191585           36.83%             1 /  0 /  6
   M7              492776        207780           42.17%             0 /  1 / 43
   Total          3138237       1582990           50.44%             3 /  5 / 192

Detailed route, first two passes
--------------------------------

Once the base revision's clean run had finished its ECO stage and sign-off
run, the final revision's saved global route was routed in detail by make
(``ROUTE_FROM_GRT=1``, ``make FLOW_BUILD=build/l2x_slice_mc ... route``) on
12 threads with the default bound of seven passes, from 15:17 beside the
base's own checks. It was stopped at 16:21, in its third pass, so that the
work could land before the session's end; no routed database was saved.

====  ===========================  ==========================
Pass  Final revision, mc-route-02  Base revision, clean-01
====  ===========================  ==========================
1     38,146 (23.8 min, 23.0 GB)   39,143 (30.2 min, 24.2 GB)
2     11,114 (35.2 min, 25.5 GB)   11,053 (46.4 min, 27.1 GB)
====  ===========================  ==========================

The base's first pass started beside the last minutes of a CI dry run and
of the final revision's front end, and the final revision's passes ran
beside the base's own checks, so the minutes are not compared here; the
marker counts are.

What this run decided and what it did not
-----------------------------------------

* The final revision's layout by make repeats exactly from an empty build
  folder up to global route, at 4 threads.
* The final revision's first two routing passes leave as many markers as
  the base's (38,146 and 11,114 against 39,143 and 11,053), so its
  netlist does not make the floorplan harder to route.
* Not run to its end: the detailed route. One detailed route takes about
  27 GB, and the base revision's clean run held the machine's memory for its
  own route and ECO stage until 14:50; at about 2 hours 40 minutes for the
  route and an hour for the ECO and sign-off, the final revision's did not
  fit in this session after the base's.

Run mc-route-03 (``mc_route_03.rst``) went on from this run's saved global
route in a later session, to the views and the whole sign-off.
