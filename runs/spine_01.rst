spine-01: where route-08's markers lie and what crosses the spine
=================================================================

This study reads route-08's databases and its router report and changes
nothing in them. Two new scripts make the figures below, and a third adds the classes of the worst masters' nets. They run under
OpenROAD's own Python, on one thread each, from the repository root:

.. code-block:: text

   B=build/l2x_slice
   openroad -no_init -no_splash -exit -python scripts/marker_regions.py \
       $B/5_2_route.odb $B/reports/5_2_route_drc.rpt --log $B/logs/route.log
   openroad -no_init -no_splash -exit -python scripts/spine_cuts.py \
       $B/4_cts.odb --guides $B/5_1_grt.odb
   openroad -no_init -no_splash -exit -python scripts/spine_cuts.py \
       $B/5_2_route.odb --markers $B/reports/5_2_route_drc.rpt
   openroad -no_init -no_splash -exit -python scripts/master_classes.py

Their outputs are build products and are not kept.

Regions
-------

The regions are derived from the macros' placement in the database. The
banks of row A stand at y = 150.048 to 234.048 um and those of row B at
11.088 to 95.088 um, so the spine is 54.96 um tall (95.088 to 150.048). The
west strip runs from the core edge to x = 30.6 um, the channels lie at
x = 47.32 to 58.32 and 93.76 to 104.76 um, and the pair gap at 75.04 to
77.04 um. The bands, the spine and the channels start at the west strip's
edge. A marker belongs to the region that holds the centre of its box, and a
marker over a bank or queue macro counts there.

The report is a sample
----------------------

The router's report holds 41,562 markers, and the log counts 50,264. The
report stops at 10,000 markers of one type, and two types reach it:

==================  =========  ===========
Type                Route log  Report
==================  =========  ===========
Lef58EolKeepOut     18,156     10,000
Short (metal)       10,546     10,000
Every other type    21,562     21,562
==================  =========  ===========

The report does not list the markers in the order of place, so the shares
below should hold, but the counts of these two types are 55 % and 95 % of
their totals. Every count in this record is of the 41,562.

Markers by region
-----------------

Density is the standard-cell area (taps excluded, hold buffers included) over
the region's area less its macros, in 5_2_route.odb.

===============  =======  ======  ==========  ===================  =======
Region           Markers  Share   Area (um2)  Markers per 100 um2  Density
===============  =======  ======  ==========  ===================  =======
Spine            14,939   35.9 %  4,996       299                  50.9 %
West strip       13,163   31.7 %  7,173       184                  56.4 %
South band       3,236    7.8 %   910         356                  65.7 %
North band       2,107    5.1 %   912         231                  62.0 %
Channel A0       1,333    3.2 %   924         144                  47.9 %
Channel A1       2,791    6.7 %   924         302                  35.1 %
Channel B0       1,633    3.9 %   924         177                  40.0 %
Channel B1       1,759    4.2 %   924         190                  42.5 %
Pair gaps (2)    67       0.2 %   336         20                   0.0 %
Over the banks   368      0.9 %   11,236      3                    -
Over the queues  28       0.1 %   936         3                    -
Outside core     138      0.3 %   -           -                    -
===============  =======  ======  ==========  ===================  =======

The west strip splits into its north part (4,402 markers, 58.7 %), the part
beside the spine (3,744, 231 per 100 um2, 60.3 %) and its south part (5,017,
51.4 %). Run full-01 read from the router's progress lines that the south
fifth of the die routed clean. The markers do not bear that out, since the
south band and the west strip's south part hold 8,253 of them.

By layer:

============  ===  =====  =====  =====  =====  =====  ====
Region        M1   M2     M3     M4     M5     M6-M7  Vias
============  ===  =====  =====  =====  =====  =====  ====
Spine         407  6,340  3,710  2,673  702    136    971
West strip    160  5,217  4,165  1,742  1,024  34     821
South band    5    1,105  701    897    135    135    258
North band    3    758    562    514    63     29     178
Channels (4)  191  2,614  2,111  736    1,050  197    617
Over macros   0    1      1      18     96     194    86
============  ===  =====  =====  =====  =====  =====  ====

By type, in the spine: Short 3,665, Lef58EolKeepOut 3,572, Metal Spacing
3,270, Lef58SpacingEndOfLine 1,777, Recheck 1,683, Lef58CutSpacingTable 804,
Cut Short 167. The other regions have the same mix.

Across the spine in 10 um columns (from x = 30.6 um) the density stays at 48
to 57 %, and the markers per 100 um2 range from 204 to 430. The busiest
columns lie at the mouths of the channels and the gap: 375 at x = 50.6 to
60.6, 430 at 70.6 to 80.6 and 360 at 90.6 to 100.6 um.

Markers by master
-----------------

A marker counts once for each cell whose box it overlaps, and 7,493 markers
overlap no cell. Masters with at least 100 instances, ranked by markers per
thousand instances (first ten of the twenty that the script prints):

=====================  =========  =======  ========  ================
Master                 Instances  Markers  Per 1000  In the spine
=====================  =========  =======  ========  ================
AO221x1_ASAP7_75t_L    145        406      2,800     64 cells, 3,594
OA33x2_ASAP7_75t_L     2,093      5,036    2,406     1,305 cells, 2,547
AO221x1_ASAP7_75t_SL   412        832      2,019     119 cells, 2,134
ICGx2_ASAP7_75t_L      140        255      1,821
BUFx24_ASAP7_75t_L     1,182      2,104    1,780     329 cells, 2,198
OA222x2_ASAP7_75t_L    111        180      1,622
AO32x1_ASAP7_75t_L     498        709      1,424     237 cells, 1,629
AND4x1_ASAP7_75t_L     115        159      1,383
BUFx16f_ASAP7_75t_L    653        859      1,315     228 cells, 1,272
SDFHx1_ASAP7_75t_L     9,784      10,246   1,047     2,654 cells, 919
=====================  =========  =======  ========  ================

The nets that these masters drive show what they are (``scripts/master_classes.py``
on 5_2_route.odb). OA33x2 is the return crossbar's mux cell
(2,064 of 2,093 drive return crossbar nets). OAI22x1, AO32x1 and AO221x1
mostly drive request crossbar nets (5,188 of 5,252, 447 of 498 and 315 of
557), and BUFx24 and BUFx16f are clock buffers (1,174 of 1,182 and 651 of
653). These draw 1.3 to 3.6 markers each. The scan flop
(SDFHx1) and OAI22x1 lead by count because there are many of them.

The router's pin-access summary gives totals only: 207,052 cell pins,
10,005 access points generated, 8,558 valid via access points, and no pin
without an access point (``#stdCellPinNoAp = 0``). The database keeps one
chosen access point for each pin, so access points by master were not
counted.

Nets behind the markers
-----------------------

Every net is put in a class from the registers, macros and ports that reach
it through combinational logic (its fan-in) and that it reaches (its
fan-out). The netlist is flat, so the crossbars' cells carry no hierarchy of
their own, and the classes follow the registers' names instead:

* request crossbar: from a window register to a bank controller or bank, and
  back to no window or age-matrix register;
* return crossbar: from a bank controller or bank to a port return register;
* window and age-matrix control: the age matrix, and logic that feeds window
  registers from windows or bank controllers;
* core and AXI into windows, port return to core and AXI, bank controller
  local, clock, scan and other (the front ends, AXI4 slave, walkers and
  queues).

A marker names one or two nets. The classes of the nets named by the
markers, with the nets classed on 5_2_route.odb (``spine_cuts.py --markers``),
are as follows. The spine's markers make 27,503 references.

=============================  ======  ======  ==========  =========
Class                          Nets    Spine   West strip  Whole die
=============================  ======  ======  ==========  =========
Request crossbar               12,609  10,081  2,964       16,676
Return crossbar                7,322   8,841   72          14,206
Clock                          2,939   2,439   2,591       7,515
Power (VDD, VSS)               -       1,936   1,582       5,146
Bank controller local          4,004   1,425   40          2,977
Scan                           1,498   1,122   2,014       4,520
Other                          21,012  731     11,011      16,562
Core and AXI into windows      4,088   414     731         3,038
Port return to core and AXI    2,879   354     230         1,791
Window and age-matrix control  2,368   160     1,730       1,910
=============================  ======  ======  ==========  =========

So the two crossbars take 69 % of the spine's references, and channel A1's
markers are mostly the return crossbar's (4,121 references). In the west
strip the front ends' and AXI4 slave's own nets lead.

Where the logic sits
--------------------

Registers and clock gates by hierarchy and region, in 4_cts.odb
(``spine_cuts.py``):

=====================  =====  ==========  ========  ======  ===========
Hierarchy              Spine  West strip  Channels  Bands   Total
=====================  =====  ==========  ========  ======  ===========
Bank controllers       1,481  233         893       1       2,608
Windows                852    469         365       24      1,710
Port return            323    44          139       179     685
Age matrix             0      100         0         0       100
=====================  =====  ==========  ========  ======  ===========

More than half of the bank controllers' registers are placed in the spine,
although the floorplan puts the bank request and read registers in the
channels. The age matrix lies whole in the west strip, beside the spine, and
a quarter of the window registers are there too. The crossbar logic follows
the registers: by its drivers, the request crossbar has 6,581 cells in the
spine, 2,999 in the west strip and 2,985 in row B's channels, and the return
crossbar has 4,390 in the spine and 2,217 in row A's channels.

Cut capacity
------------

Nets are counted across three vertical cuts through the spine (at the centre
of the channels and of the pair gap, over the spine's height) and one at the
west strip's edge, and across the spine's north and south edges (over the
core width). A net crosses when its pins' bounding box spans the cut. A
rectilinear spanning tree of each net's pins (a trunk above 400 pins) gives
the wires, and the global route's guides in 5_1_grt.odb give a third count,
taken at the nearest gcell boundary.

Supply is the routing tracks across the cut that are clear of the rails,
straps and, on M1 to M4, the macros, less the global router's reserve (M2
30 %, M3 15 %, none above). The spine's edges are probed 0.5 um inside the
bank rows, so M3 passes only in the west strip, the channels and the gap.

================  ==========  ======  ===========  ====  =====  ====  ======  ====
Cut               Layers      Supply  Nets (box)   /S    Wires  /S    Guides  /S
================  ==========  ======  ===========  ====  =====  ====  ======  ====
West strip edge   M2, M4, M6  2,745   1,135        0.41  1,292  0.47  1,276   0.46
Channel 0 centre  M2, M4, M6  2,739   1,725        0.63  1,665  0.61  1,630   0.60
Pair gap          M2, M4, M6  2,745   1,872        0.68  1,742  0.63  1,805   0.66
Channel 1 centre  M2, M4, M6  2,739   1,449        0.53  1,334  0.49  1,298   0.47
Spine north edge  M3, M5, M7  5,171   2,668        0.52  2,738  0.53  2,716   0.53
Spine south edge  M3, M5, M7  5,267   2,964        0.56  3,123  0.59  3,084   0.59
================  ==========  ======  ===========  ====  =====  ====  ======  ====

The specification (Floorplan) planned about 1,850 wires across the north
edge against about 4,000 tracks, and run place-01 counted 2,545 and 2,678
nets across the north and south edges. This placement has 2,668 and 2,964.
By bounding box, the north edge carries 763 return crossbar nets, 405 bank
controller nets, 382 request crossbar nets and 313 nets from the cores into
the windows. The south edge carries 814 bank controller nets and 730 request
crossbar nets.

No cut is over its supply as a whole. The tightest places are the channel
mouths, where M1 to M4 can pass between the banks (guides over usable
tracks):

==============  ==============  ==============
Mouth           North edge      South edge
==============  ==============  ==============
Channel 0, M3   190 / 259 0.73  219 / 259 0.84
Channel 0, M5   173 / 215 0.80  161 / 215 0.75
Channel 1, M3   223 / 259 0.86  230 / 259 0.89
Channel 1, M5   202 / 221 0.91  202 / 221 0.91
Channel 1, M7   120 / 152 0.79  120 / 152 0.79
West strip, M3  326 / 697 0.47  512 / 697 0.73
==============  ==============  ==============

Inside the spine, the guides' length against the usable track length is
78.7 % on M2 and 80.1 % on M3 for guides longer than one gcell (0.57 um).
With the one-gcell guides, which mostly stand for pin access, M2 reaches
123.5 % and M3 88.4 %. M4 is at 62.3 %, M5 at 53.4 %, M6 at 42.1 % and M7 at
34.5 %.

Reading
-------

The spine does not fail for want of tracks across its edges. Every cut is at
0.41 to 0.68 of its supply, and the channel mouths, at up to 0.91 on M3 and
M5, are full but not over. The markers come from the crossbars' cells, which
are crowded in the spine together with the bank controllers' registers that
placement pulled out of the channels. Seven in ten of the spine's marker
references are crossbar nets, the worst masters are the crossbars' and-or
cells and the clock tree's largest buffers, and M2 and M3 inside the spine
are used at about 80 % of what the reserve leaves, not counting the
one-gcell guides of pin access. The density there (51 %) is not high, which
agrees with route-06, where padding did not reduce the markers.

The west strip is the second source. It holds the age matrix, a quarter of
the windows and nearly a quarter of the request crossbar beside the AXI4
slave and walkers, at 56 to 60 % density. The south band has the highest
marker rate of any region (356 per 100 um2) at 65.7 %, just above the
specification's 65 % trigger, and the north band is near it at 62.0 %.

What was not measured
---------------------

* The 8,702 markers missing from the report (capped types). Their regions
  are assumed to follow the 41,562 that are kept.
* Access points by master. The log gives totals, and the database keeps only
  the chosen point for each pin.
* The detailed router's own track use across the cuts. Only pins, spanning
  trees and global-route guides were counted.
* The net classes are inferred from register names through the flat netlist,
  and 21,012 nets stay in "other". The classes were not checked against the
  RTL module boundaries.
* No placement or route was run, so no change was tried.
