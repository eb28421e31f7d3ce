mc-route-01: the final revision laid out by make, cut off in detailed route
===========================================================================

The first layout of the final revision by the make targets of commit
1838c8b (``make mc-layout``: the base's stage scripts in
``build/l2x_slice_mc``, with the pin placement that ``make views`` wrote
from the base revision's final database, supply pins left out), on the patch
with review row R18 fixed, on 4 threads, in the base's route-11 floorplan
settings. The run was started from a working tree that held those targets
before they were committed.

Figures read off the run's logs and reports while it ran:

=============================================  ===================  ===================
Figure                                         Final, mc-route-01   Final, mc-place-02
=============================================  ===================  ===================
Cells at the first synthesis                   43,701               44,932 (before R18)
Cells and area at global placement             42,994, 7,219.4 um2  44,112, 7,207.2 um2
Utilization at global placement                42.24 %              42.17 %
Leaf window at SS (``flow/cts.tcl``)           307.6 to 357.6 ps    377 to 427 ps
Hold buffers after the tree                    4,652                5,825
Setup and hold WNS after the tree              +15.6 and +9.5 ps    not kept
Global route overflow (committed reserve)      0                    0
Setup and hold WNS at global route             +9.3 and +9.8 ps     +14.7 and +8.4 ps
Reference map, 25 % on every layer: overflow   192                  196
=============================================  ===================  ===================

The reference map (``scripts/congestion_map.tcl`` with ``MAP_ADJUST="M2-M7
0.25"`` on ``4_cts.odb``) overflowed on M3 (33), M4 (7), M5 (103), M6 (6)
and M7 (43), mostly at x 80 to 120 um, y 70 to 100 um, at channel B1's east
mouth and the top of bank row B, and a few at x 80 to 90 um, y 150 um. These
are the places where the base's route-11c left its last markers.

Detailed route started from ``5_1_grt.odb`` on 12 threads with a bound of
six passes (``ROUTE_FROM_GRT=1 ROUTE_PASSES=6``). Its first pass stood at
30 % with 10,897 markers after five minutes when the machine stopped and
ended every run; the build folder did not survive, so no database, log or
report of this run remains. Run mc-route-02 (``mc_route_02.rst``) ran the
same stages again from an empty build folder and read every figure above
again to the last digit.

What this run decided and what it did not
-----------------------------------------

* The final revision's layout by make reaches global route in the base's
  outline, macro places and pins without overflow, with setup and hold met
  there, and with less congestion on the reference map than mc-place-02.
* Not reached: detailed route, ECO, fill, GDS, views and the whole sign-off
  run of the final revision.
