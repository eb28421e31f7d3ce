place-01: first placement on the planned floorplan
==================================================

The first run of the full-size base revision through placement, at commit
c52e4c0 (``make place flow-reports``, 8 threads). The RTL was the committed
spine, front ends and AXI4 slave at window depth 2. Synthesis, floorplan,
macros, pins, taps, grid, scan swap and stitching, global placement,
detailed placement and repair at both corners all completed. The clock is
ideal, so hold is not repaired and the clock tree is not built.

Results
-------

==========================================  ==================
Figure                                      Value
==========================================  ==================
Cells at global placement (scan netlist)    44,880
Standard-cell area at global placement      7,346 um2
Utilization at global placement             44.30 %
Utilization after repair                    45.22 %
SLVT share after repair                     7.18 % of 47,099
Worst setup slack, SS, ideal clock          +76.7 ps
Total negative slack                        0
Trial global route overflow (M2 to M7)      36
Nets across the spine's north / south edge  2,545 / 2,678
==========================================  ==================

The cell mix at global placement is 25,721 logic cells, 9,784 flops, 9,234
buffers, 139 clock gates and 2 ties. The core is 119.4 x 240.8 um, sized from
the synthesized area plus the scan flops with a growth factor of 1.05. This
outline is provisional until RTL freeze.

Worst paths by group (``flow/report_placed.tcl``, slow corner):

=================  ==========  =====================================================================
Group              Slack (ps)  Path
=================  ==========  =====================================================================
Request crossbar   +76.7       ``port[3].u_window.oldest[0]`` to ``pair[0].bank[1].request_wdata[127]``
Arbitration loop   +295.6      ``port[2].u_window.oldest[1]`` to ``u_age_matrix.bank_busy[8]``
Return crossbar    +320.2      ``pair[2].bank[5].read_valid`` to ``output_port[4].ret_data[110]``
SRAM inputs        +576.2      ``pair[1].bank[2].merging`` to the bank's pins
SRAM outputs       +738.5
Input ports        +143.2      ``axi_rready`` to ``u_axi.u_read_buffer.count[0]``
Output ports       +238.1      ``output_port[2].ret_data[84]`` to ``core2_rd_data[84]``
=================  ==========  =====================================================================

The worst path runs 13 cells, four of them buffers, from a window's oldest
flag through the pick into row A's west channel. One buffer alone takes 175
ps on the wire from the spine into the channel. The arbitration loop arrives
at 823 ps, so with setup and uncertainty it takes about 880 ps, above the
plan's 700 ps budget, although it meets the clock.

Local density by region:

===========  ========================  =======
Region       Cells / rows (um2)        Density
===========  ========================  =======
North band   583 / 1,102               52.9 %
Channels     1,422 / 2,956             48.1 %
Spine        2,265 / 4,633             48.9 %
South band   599 / 1,102               54.4 %
West strip   2,629 / 5,000             52.6 %
===========  ========================  =======

No region is above the plan's 65 % trigger, so no logic moved.

Trial global route (``flow/report_placed.tcl``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              421003        207859           49.37%             1 /  0 /  1
   M3              595271        429976           72.23%             0 /  1 /  9
   M4              457420        189304           41.39%             1 /  0 /  1
   M5              560660        359419           64.11%             0 /  1 / 14
   M6              480022        185180           38.58%             1 /  0 /  2
   M7              483934        183707           37.96%             0 /  1 /  9
   Total          2998310       1555445           51.88%             3 /  3 / 36

Diagnosis
---------

The upright outline carries the bank buses as the review's R3 expected. The
overflow is small (36 edges of one track) and sits at the mouth of row B's
east channel (x 94 to 107 um, y 88 to 95 um), where bank 6 and 7's SRAM data
nets, the request data and the return data meet at the spine's south edge.
The spine edges are crossed by about 2,600 nets each, more than the plan's
1,850, because the request crossbar's data is selected in the spine and both
bank controllers' nets of a pair leave the channel there.

The bands run at 53 to 54 % against the plan's 30 %. They hold the write-data
buffers (288 flops per core) as well as the command decoders, and they stay
below the 65 % trigger.

What follows
------------

Detailed routing waits for a global route with no overflow. The clock tree
and the route stages must clear the channel mouth of row B's east pair. Hold
repair, including the banks' 50 ps input hold, comes with the clock tree.
The fast corner's macro arcs were not checked in this run.
