Integration notes
=================

The slice (``l2x_slice``) is a flat hard block for the NPU's top level, which
holds eight copies. It has one clock, registered ports on all four edges and
twelve memory macros, and it leaves M8 and M9 to the top. You place it from
its hand-off views and connect its supplies from the top's M8 straps. The
behaviour at the ports is in the interface chapter.

Revisions
---------

The slice comes in two revisions with one outline and one set of pins:

==========  ===============================================  ========================
Revision    Contents                                         Build folder
==========  ===============================================  ========================
Base        The frozen RTL, shipped for the first phone      ``build/l2x_slice``
Final       The base with weight multicast, laid out again   ``build/l2x_slice_mc``
==========  ===============================================  ========================

Nothing differs between the two revisions at the ports. The final revision
must keep the base's outline and every pin with its name, direction, layer
and shape, so that you can swap one for the other without touching the top.
``make lef-compare`` checks this on the two revisions' abstracts (CLASS,
SIZE, FOREIGN and ORIGIN, then every pin's DIRECTION, USE and each shape of
each PORT) and fails naming each pin that differs. ``make lef-compare-selftest``
shows it failing on a pair of small abstracts in which one pin has moved by
one track. On the abstracts of runs clean-01 and mc-route-03 it found the
same outline and the same 1,857 pins, with the same directions, layers and
shapes. The final revision's sign-off also compares its outline, pins and
pin order with the base's final database, and found no change.

Outline and pins
----------------

The slice is an upright 2:1 rectangle, fixed at RTL freeze:

=============  ==================  ===============
Item           Size                Area
=============  ==================  ===============
Die            122.58 x 245.16 um  30,051.7 um2
Core           120.42 x 243.0 um   29,262.1 um2
=============  ==================  ===============

The core sits 1.08 um inside the die on every side. The abstract obstructs
the whole outline on M1 to M7, so the top routes over the slice only on M8
and M9.

=============  ======  =====  ====  =========================================
Interface      Edge    Layer  Pins  Place
=============  ======  =====  ====  =========================================
Core 0         North   M5     350   West half
Core 1         North   M5     350   East half
Core 2         South   M5     350   West half
Core 3         South   M5     350   East half
AXI4           West    M4     420   Between the queue macros, at the spine
clk_l2, rst_n  East    M4     2     At the spine
Scan           East    M4     33    Around the clock and reset pins
=============  ======  =====  ====  =========================================

The supplies ``VDD`` and ``VSS`` are pins on the M7 straps, not on an edge.

Pin order
---------

The pin order of each revision is written with its views as
``views/l2x_slice_pins.txt`` in the revision's build folder. It holds one
line for every signal pin: its name, edge, layer and place. The place is the
centre of the pin in um from the die's lower left corner, along x on the
north and south edges and along y on the east and west edges. The file lists
the north, east, south and west edges in turn, each in increasing place, for
example::

    core0_cmd_valid north M5 14.988
    core0_cmd_ready north M5 15.084

To list one edge, filter on the second field (``grep ' west '``). The same
order is written as ``place_pin`` commands in ``views/l2x_slice_pins.tcl``.
The base revision's pin stage places the pins from the pin constraints and
writes them as ``build/l2x_slice/l2x_slice.pins.tcl``. The final revision's
pin stage places no pin of its own: it reads the base revision's
``views/l2x_slice_pins.tcl``, which ``make views`` writes from the base's
final database, with the two supply pins left out (``PIN_ORDER``), since the
power grid stage makes those. Both revisions therefore place the same pins.

Hand-off views
--------------

``make views`` writes the views of the base revision to
``build/l2x_slice/views/``, and ``make mc-views`` those of the final revision
to ``build/l2x_slice_mc/views/``, each with the modes and constraint files of
its own sign-off configuration. ``make mc-views`` needs the base revision's
views first, since its layout reads the base's pin placement. The views are
build output and are never committed.

========================  =================================================================
File                      Contents
========================  =================================================================
``l2x_slice.gds``         Stream of the final layout, with the memories as empty cells
``l2x_slice.lef``         Abstract: outline, pins and obstructions
``l2x_slice_slow.lib``    Timing model at SS (0.63 V, 100 C), functional mode
``l2x_slice_fast.lib``    Timing model at FF, functional mode
``l2x_slice.v``           Final netlist, without fill and other cells that have no signal pin
``l2x_slice_slow.spef``   Extracted parasitics, written with the slow model
``l2x_slice_fast.spef``   Extracted parasitics, written with the fast model
``l2x_slice_func.sdc``    Constraints of the functional mode
``l2x_slice_shift.sdc``   Constraints of the scan shift mode
``l2x_slice_pins.txt``    Pin order, one pin a line
``l2x_slice_pins.tcl``    Pin order as ``place_pin`` commands
``l2x_slice_runs.rst``    The run table, with the run that made the layout
========================  =================================================================

The kit has one set of extraction rules, so both SPEF files carry the same
values. Each SDC is written by the timer from the project's constraints of
its mode, after they are read on the final layout with its parasitics. Its
port delays therefore refer to one register whose clock arrival lies nearest
the mean (``-reference_pin``), and it needs no script of the project.

Clock and reset
---------------

``clk_l2`` is the only clock. Drive it at 850 MHz in functional mode and at
100 MHz in scan shift, from a buffer no stronger than BUFx4. The slice's own
clock tree starts at the pin. Its insertion delay is reported by
``scripts/clock_report.tcl`` once the tree is built, and the top must
balance its other sinks against it.

``rst_n`` is active low and synchronous to ``clk_l2``, so it must come from a
register of the top's reset synchronizer on the same clock. The slice
registers it once more and copies it per region. Its input budget is the same
470 ps as the core ports.

Port timing
-----------

The budgets count from the mean clock arrival at the slice's port registers.

=====================  =========  ============  ====================================
Ports                  Mode       Outside (ps)  Reason
=====================  =========  ============  ====================================
coreN_*, rst_n         func       470           The cores' link registers sit at the edge
axi_*                  func       590           The NoC switch sits across the channel
Every port             shift      3,000         The top's test controller
=====================  =========  ============  ====================================

Every input goes straight into a register and every output comes from one.

Timing views
------------

Each Liberty model is written in an OpenROAD session that holds only its own
corner, because with both corners loaded the fast model takes the slow
clock-to-output and hides hold misses at the top. The models come from the
functional constraints without ``set_driving_cell``, because the model would
otherwise count the clock port's driver into every arc (about 25 ps) and your
own driver adds it again. The clock's source latency is set to 0, so the
clock's arrival at the port registers is carried by the arcs themselves.

The models cover the functional mode only. To time scan shift at the top,
read the netlist with its SPEF and ``l2x_slice_shift.sdc``.

The arcs of the models start and end at the port registers, so none passes
through a memory. The slack inside the slice does, and every timing figure of
the slice that includes a bank or queue macro is an estimate, because their
Liberty views are typical only. The base revision's views come from run
clean-01, whose whole sign-off passed: setup +15.3 ps at func SS and hold
+1.3 ps at FF, on the extracted layout. The final revision's views come
from run mc-route-03, whose whole sign-off passed: setup +5.4 ps at func SS
and hold +1.4 ps at FF.

Power
-----

=============================  ==============================  ==============================
Figure                         Base revision, clean-01         Final revision, mc-route-03
=============================  ==============================  ==============================
Workload, total at TT          89.17 mW                        88.91 mW
Idle, standard cells at TT     1.934 mW, 8.51 % of 22.727 mW   2.273 mW, 9.83 % of 23.133 mW
Static drop, VDD and VSS       2.60 % and 2.48 %               2.62 % and 2.49 %
=============================  ==============================  ==============================

Every figure in the table is an estimate, because the banks' and queues'
power comes from their typical-only views and the stated powers below. The
workload figures are from the sign-off power check of each run. The idle
figures are from ``make idle-power`` on each final database, with its clock
tree and extracted wires, and compare the standard-cell power of the idle
window with that of the workload. The drops are from the sign-off ir check
of each run. Both revisions have the same grid, with M5 and M6 straps 10.8 um
apart, and the worst point of each is at core 1's queue macro. Route-08's grid at 5.4 um read 1.764 % and 1.340 %.

The block's supplies are ``VDD`` and ``VSS``. The grid has M1 and M2 rails,
M5 and M6 straps at a 10.8 um pitch, and M7 straps at a 10.8 um pitch that
carry the block's supply pins. M8 and M9 are left to the top, whose M8 straps
must land on the slice's M7 straps. The static drop assumes the following:

- 4 mW for each bank and 1.5 mW for each queue macro, on top of their
  Liberty power.
- The top feeds the slice where M8 straps 21.6 um apart cross the M7 straps
  (121 points on each rail, written by ``scripts/power_sources.tcl`` from the
  grid). A top with a wider M8 pitch sees more drop in the slice than signed
  off.

The slice's static IR-drop limit is 3 % of the supply on each rail. That is
the slice's share only. The top's own drop in M8, M9 and the bumps comes on
top of it, and the chip budget must hold both.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, stitched by
placement. ``scan_en`` high selects shift and opens every clock gate. The
scan flops (SDFH) have only an inverted output, so a chain may invert
between flops. The top's test controller drives and samples every scan pin
within 3 ns of the 100 MHz shift clock.

Memories
--------

The eight ``fakeram_256x128`` banks and four ``fakeregfile_64x64`` queue
macros are the kit's abstracts. They ship no layout, so the GDS holds them as
empty cells that the top must replace with the memory compiler's layout.
