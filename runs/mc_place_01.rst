mc-place-01: the final revision's netlist placed and routed globally
====================================================================

The final revision's trial netlist (``eco/multicast.patch`` on the frozen
tree, synthesized by ``make mc-synth``) was laid out by the base's stage
scripts up to global route, in ``build/mc_trial``, with the base's outline
and macro places (``flow/floorplan_inputs.tcl``) and the base's pin order
(``PIN_ORDER=build/l2x_slice/l2x_slice.pins.tcl``), the flow settings of run
route-10 (straps at 10.8 um, 40 % of M2 kept, crossbar padding) and the new
clock stage, on 3 threads (``GRT_ONLY=1``). It shows whether the base's
floorplan and pins leave the final revision room.

Size
----

==========================================  ===========  ===========  ======
Figure                                      Base         Final        Change
==========================================  ===========  ===========  ======
Cells at the first synthesis                45,569       44,932       -1.4 %
Cells, scan netlist at global placement     44,881       44,507       -0.8 %
Cell area at global placement               7,234.3 um2  7,349.8 um2  +1.6 %
Utilization at global placement             42.33 %      43.01 %
==========================================  ===========  ===========  ======

The base's synthesis count is today's synthesis of the frozen RTL with the
same script (41,906 in ``synth_depths.rst`` predates the loop's rework). The
final revision adds the ride and the same-word matrix, but each read's tag now
stays at its port instead of travelling through the bank, which takes 8 x 24
flops out of the bank controllers and 8 wires out of each bank's request and
return buses. The planned 8 % growth (about 48,500 cells and 47 % utilization)
therefore does not appear, and no logic was added to reach it.

Clock tree and global route
---------------------------

=============================================  =================  =================
Figure                                         Base (route-10b)   Final
=============================================  =================  =================
Hold buffers                                   4,833              4,918
Setup and hold WNS after the tree              +13.3 and +9.9 ps  +8.8 and +7.9 ps
Global route overflow (M2 40 %, M3 15 %)       0                  0
Setup and hold WNS at global route             +10.9 and +5.6 ps  +18.4 and +8.9 ps
M2 and M3 use at global route                  50.5 and 64.8 %    53.9 and 65.2 %
=============================================  =================  =================

Nets and global-route guides across the spine's cuts (``scripts/spine_cuts.py``
on each run's ``4_cts.odb`` and ``5_1_grt.odb``), guides over the usable
tracks after the reserve:

================  ============  ============
Cut               Base          Final
================  ============  ============
West strip edge   1,270  0.45   949  0.34
Channel 0 centre  1,615  0.58   1,498  0.54
Pair gap          1,770  0.63   1,862  0.66
Channel 1 centre  1,308  0.47   1,352  0.48
Spine north edge  2,701  0.52   3,221  0.62
Spine south edge  2,950  0.56   2,888  0.55
================  ============  ============

The final revision's netlist places and routes globally in the base's
outline and pins with the same reserve and no overflow, and its timing at
global route is no worse than the base's. More nets cross the spine's north
edge (3,164 against 2,649 by pin box, which was not traced to its cause), and
the pair gap is the fullest vertical cut at 0.66. No detailed
route, extraction or sign-off ran on this trial.

Outline and pins
----------------

Abstracts written by ``write_abstract_lef -bloat_occupied_layers`` from this
trial's ``5_1_grt.odb`` and from run route-10b's were compared by
``scripts/compare_lef.py``:

.. code-block:: text

   pins: 1857 in both, 1857 in first, 1857 in second
   compare_lef: PASS, same outline and 1857 pins with the same directions, layers and shapes

So the final revision keeps the base's outline and pins when the base's pin
order is given to the pin stage. The hand-off comparison of the two final
abstracts (``make lef-compare``) waits for the final revision's route.
