cts-03: hold buffers, clock slew and the reset register's leaf
==============================================================

The clock-tree stage on a copy of the placed and repaired database that
route-08 was built from, run from the repository as the flow runs it:

.. code-block:: text

   LAYOUT_DIR=<copy of 3_5_repair.odb> NUM_CORES=2 openroad -no_init -no_splash -exit -threads 2 flow/cts.tcl

The base is ``flow/cts.tcl`` as committed in 436829e, run the same way on
the same copy. It repeated the build's own stage log (the same slack and
balance lines, 3,021 hold endpoints, 6,252 hold buffers), so the stage is
deterministic at a fixed input. The trials below ran from copies of the
stage script that only add a save of the database before
``repair_timing``. Every figure here rests on placement parasitics (clock wires
at M5's resistance) and on the memories' typical-only views, so all of
them are estimates. Nothing in this run was routed or signed off.

Where hold is short
-------------------

Each corner was timed in a session of its own on the database saved just
before ``repair_timing``, with the constraints as the stage reads them
(``scan_en`` free) and the stage's 10 ps hold margin. Every endpoint below
the margin was then timed again with all derates set to 1. Its shortfall
(10 ps less its slack) splits into four parts:

- skew: the capture clock arrival less the launch clock arrival, both
  without derates. For an input the launch is the reference pin of the
  port budget, which sits at the mean clock arrival.
- OCV on the unshared tree: what the derates cost the clock paths, after
  the reconvergence credit for the common path.
- OCV on the data path: 5 % of its delay.
- short data: hold time plus 8 ps of uncertainty plus the 10 ps margin,
  less the data delay without derates.

Base, endpoints by slack before repair:

===============  ======  ======
Slack (ps)       FF      SS
===============  ======  ======
below -60        12      11
-60 to -50       33      93
-50 to -40       269     523
-40 to -30       965     585
-30 to -20       475     436
-20 to -10       120     160
-10 to 0         297     117
0 to 10          853     76
total            3,024   2,001
===============  ======  ======

Base, shortfall by the kind of path, as the mean per endpoint in ps (FF,
then SS):

=========================  =====  =========  ====  ========  ========  ==========
Path                       Ends   Shortfall  Skew  OCV tree  OCV data  Short data
=========================  =====  =========  ====  ========  ========  ==========
From an input, FF          1,897  42.3       18.4  26.8      1.3       -4.2
Registers split at root    365    10.9       16.8  22.9      2.7       -31.5
Registers split in a tree  734    5.3        14.1  7.6       2.5       -18.8
Registers split at a gate  28     9.2        4.5   13.4      2.3       -11.0
From an input, SS          1,883  43.3       23.5  43.9      2.4       -26.5
Registers split at root    89     14.6       26.2  37.4      3.9       -52.9
Registers split in a tree  22     7.6        35.2  21.9      3.9       -53.4
Registers split at a gate  7      13.3       38.8  20.9      3.7       -50.1
=========================  =====  =========  ====  ========  ========  ==========

Summed over all endpoints, the shortfall was 88,350 ps at FF and 83,172 ps
at SS. Skew made 58 and 57 % of it and OCV on the unshared tree 74 and
104 %, OCV on the data paths 6 %, while the data paths were on average
longer than hold time, uncertainty and margin (-38 and -67 %). Three
causes stand out.

Inputs. 63 % of the endpoints at FF and 94 % at SS are registers that
capture an input. The port budget starts at the mean clock arrival
with a minimum delay of 0 ps, which the locked limits do not let the SDC
raise, and shares no clock path with the capture register. So 10 % of the
capture's whole latency goes to OCV: 27 ps at FF and 44 ps at SS, with
mean insertion delays of 291 and 472 ps. The worst endpoints of both corners
(``u_core0.u_decoder.held_data[51]``, -78.2 ps at FF, -80.8 ps at SS) sit
on ``clkbuf_3_1_0__39815_``, a leaf that reaches 130 um to six registers.
At SS it puts 45.9 ps of wire and 138.6 ps of slew on the clock pin, and
the slew raises the hold time to 21.3 ps.

Registers across the root. The always-on registers hang behind nine BUFx24
(``delaybuf_166_clk_l2`` to ``delaybuf_174_clk_l2``, about 240 ps at SS), which
the tree builder adds to match the two levels of gating. A path between an
always-on and a gated register shares only the port and the root buffer:
its common path is 0 to 2 cells deep.

Registers inside a tree. These miss by 5 ps on average, mostly by skew. The
leaf balance put 956 delay buffers in front of leaves under 112 gates,
and under 92 of those gates every leaf had its own. Neighbouring leaves
then differ by one buffer's delay, and no scan or data path between them
shares it.

The 6,252 hold buffers (all BUFx2 but one) drive 1,852 D pins, 758 scan
inputs, 57 scan enables, 1,519 logic inputs and 2,992 further hold
buffers. The hold margin was left at 10 ps: route-08 went from +9.7 ps
after the tree to -5.9 ps at sign-off (FF), so routing and extraction used
the whole margin.

Clock slew and the reset register
---------------------------------

In the base, 21 leaf nets reach a register more than 60 um from their
driver, and 4 more than 100 um (130.1 um at most). Worst register clock
slew was 137.5 ps at TT and 138.6 ps at SS, with 64 pins over 60 ps at TT.
On these wire-limited leaves TT reads about the same as SS, so the stage's
leaf sizing limit of 75 ps at SS did not hold 60 ps at TT.

The tree builder clusters sinks only on nets with more than 200 of them
(``min_clustering_sinks_`` in TritonCTS). Here that is ``clk_l2_regs``
alone, so ``-sink_clustering_size`` and ``-sink_clustering_max_diameter``
touch no gated net. Gated nets are cut into equal regions of at most 15
sinks, and a region of a sparse gated unit gets one leaf buffer for a few
far registers. Two trials of those options (24 sinks in 30 um, 16 sinks in
20 um) raised the latest leaf from 508 to 520 and 525 ps at SS and were
stopped.

The spine's reset register, ``u_reset_spine.logic_rst_n_q``, is a single
register at (55.6, 76.1). In ``4_cts.odb`` and ``6_final.odb`` alike it
hangs on ``clknet_leaf_11_clk_l2_regs``, whose BUFx16f stands at (67.1,
9.7) with eight registers within 14 um (``u_core2.busy``,
``u_core3.busy``, ``u_spine.port_active[2]`` and others) and a dummy load.
The reset register is the tenth load, 78 um away. The leaf buffer is fed
from ``clkbuf_1_0_0_clk_l2_regs`` at (30.0, 96.4), one of the register
tree's two level buffers, which drives 14 leaf buffers over half the die.
Routed, that net is 188 um long and the leaf net 105.6 um. At SS on
``6_final.spef``:

.. code-block:: text

   clkbuf_1_0_0_clk_l2_regs/Y            arrival 360.6 ps   slew  43.4 ps
   clkbuf_leaf_11_clk_l2_regs/A          arrival 462.2 ps   slew 303.9 ps
   clkbuf_leaf_11_clk_l2_regs/Y          arrival 521.3 ps   slew  35.5 ps
   u_reset_spine.logic_rst_n_q/CLK       arrival 555.3 ps   slew 109.1 ps

So the 160.7 ps behind the level buffer is 101.6 ps of wire to the far end
of a level net, a leaf buffer slowed by a 304 ps input slew, and another
34 ps of wire to the reset register. The other leaf buffers on that net
see their input between 411 and 455 ps.

Changes
-------

All in ``flow/cts.tcl``, with one change in ``flow/clock_slew.tcl``:

- The tree is built from SLVT buffers (BUFx12, BUFx16f, BUFx24), with
  ``-distance_between_buffers 40``, and the fine gates are sized to SLVT
  ICGx2. The obsolete ``-balance_levels`` and ``-obstruction_aware`` are
  gone.
- Nets that carry registers or more than four loads, and reach a load more
  than 45 um from their driver, are split by place. The loads are bisected
  at the widest gap until each group spans at most 45 um, the driver moves
  to its own group if that lies far away, and every other group gets a
  copy of the driver halfway to it, fed from the driver's input.
- A gated subtree whose leaves are all early gets one delay buffer behind
  its gate, shared by all its registers, before any leaf gets its own. A
  leaf whose net feeds later leaves gets no delay in front of it.
- Leaves with registers that capture an input are lifted only to 70 ps
  below the latest leaf instead of 50 ps.
- The leaf sizing limit is 55 ps at SS. A leaf still over it at the largest
  size is split again at half the span, and the memories' clock pins are
  left out of the count, as in sign-off's count of register clock pins.
  Each round reads the constraints again: without that, nets split in the
  round before still read 80.6 ps where a new session reads 15 ps.

Results
-------

Trials on the same database, in the order they were run. The split
column says which nets were split and where the copies went (at the group
or halfway to it), and the window is how far below the latest leaf the
input leaves may stay:

=========  =====  =====  ===================================  =====  ======  ============
Trial      Cells  40 um  Split                                Gates  Window  Hold buffers
=========  =====  =====  ===================================  =====  ======  ============
Base       LVT    no     none                                 no     50 ps   6,252
1          LVT    no     leaves, at the group                 no     50 ps   6,357
2          LVT    yes    leaves, at the group, drivers moved  no     50 ps   6,135
3          LVT    yes    as trial 2                           yes    50 ps   5,990
4          LVT    yes    as trial 2                           yes    65 ps   5,909
5          LVT    yes    as trial 2                           yes    75 ps   5,297
6          LVT    yes    leaves, halfway                      yes    70 ps   5,857
7          SLVT   yes    leaves, halfway                      yes    70 ps   5,511
8          SLVT   yes    leaves and fanout nets, halfway      yes    75 ps   4,987
Committed  SLVT   yes    leaves and fanout nets, halfway      yes    70 ps   4,930
=========  =====  =====  ===================================  =====  ======  ============

Base against the committed stage:

=================================================  ====================  ====================
Figure                                             Base                  Committed
=================================================  ====================  ====================
Hold endpoints at repair (RSZ-0046)                3,021                 2,805
Hold buffers (RSZ-0032)                            6,252                 4,930
Leaf means before balance, median and max, SS      449.2 and 508.1 ps    379.9 and 433.8 ps
Delay buffers added by the balance                 956 at leaves         71 at gates, 419 at leaves
Insertion at SS, min, mean and max                 446 / 472 / 522 ps    364 / 395 / 434 ps
Insertion at FF, min, mean and max                 275 / 291 / 354 ps    242 / 261 / 305 ps
Skew at SS and FF (limit 80 ps)                    75.2 and 78.8 ps      70.0 and 62.3 ps
Port registers from the mean, SS and FF            49.3 and 62.9 ps      39.2 and 43.4 ps
Worst register clock slew, TT and SS               137.5 and 138.6 ps    53.2 and 55.0 ps
Register clock pins over 60 ps at TT               64                    0
Leaf nets with a register over 60 um away          21                    1 (60.7 um)
Setup and hold WNS before repair                   -94.2 and -81.1 ps    -70.0 and -59.9 ps
Hold TNS before repair                             -64,108 ps            -36,967 ps
Setup and hold WNS after the stage                 +4.8 and +9.7 ps      +12.4 and +10.0 ps
Standard-cell area after the stage                 21,041 um2            20,907 um2
SLVT share (limit 32 %)                            6.60 %                10.25 %
=================================================  ====================  ====================

Skew, insertion and port registers are from ``scripts/clock_report.tcl``
on the stage's ``4_cts.odb``, one session a corner. The limit for port
registers is 58.8 ps, so the base already missed it at FF before routing.
The reset registers each have a leaf of their own now:
``u_reset_spine.logic_rst_n_q`` hangs on ``clkbuf_split_1``, 32 um away,
below copies of the register tree's buffers at the same depth as before.

After the change, the same decomposition on the database before repair:

=========================  =====  =========  ====  ========  ========  ==========
Path                       Ends   Shortfall  Skew  OCV tree  OCV data  Short data
=========================  =====  =========  ====  ========  ========  ==========
From an input, FF          1,872  24.3       1.6   24.4      1.3       -3.0
Registers split at root    401    8.6        13.6  20.5      2.5       -28.0
Registers split in a tree  506    3.8        16.4  6.8       2.3       -21.7
Registers split at a gate  17     9.7        10.1  12.5      2.2       -15.1
From an input, SS          1,207  13.6       -5.8  37.2      2.1       -19.8
Registers split at root    59     13.3       27.2  31.0      3.6       -48.6
Registers split in a tree  8      4.5        34.0  16.1      3.7       -49.2
Registers split at a gate  5      6.9        37.3  18.2      3.9       -52.5
=========================  =====  =========  ====  ========  ========  ==========

The summed shortfall fell from 88,350 to 51,017 ps at FF and from 83,172
to 17,266 ps at SS, and the worst slack before repair from -78.2 to
-55.2 ps at FF and from -80.8 to -40.9 ps at SS. The inputs still make
two thirds of the endpoints at FF, now short by the OCV on the tree alone.
The worst endpoints are now the scan and data inputs of the latest
always-on registers (``u_core0.u_decoder.config_held``,
``u_core1.busy``), whose leaves set the top of the window at 434 ps.

What was not run
----------------

The new tree was neither routed nor extracted, and no sign-off check ran
on it. On route-08 the own skew report grew from 75.2 and 78.8 ps after
the tree to 110.8 and 116.8 ps on the final layout, and the reset
register, at 555.3 ps at SS, was one of the late pins on a leaf and a
level net of the kind that are now split. Whether the routed skew stays
under 80 ps, and the reset register within 58.8 ps of the mean, is open
until the next full run. A 75 ps window for input leaves gave 4,987 hold
buffers and 75.2 ps of skew at SS, so it is not taken. Clock power was not
measured. The ECO stage reads ``flow/clock_slew.tcl`` too and now leaves
the memories' clock pins out of its slow-leaf count. It was not run.
