clock-path-01: the buffer that stood on the clock without a tree name
======================================================================

Release 1.0's after-tree clock report counted 12 of the final revision's
registers (core 1's command decoder, ``held_data``) on a buffer named
``wire9490`` instead of one of the tree's ``clkbuf`` cells. The name is the
one the resizer gives its long-wire repeaters, so the buffer read as a data
repair on a clock leaf.

Cause
-----

Both revisions were laid out again to global route at commit 3823cbf's
flow (the base on 8 threads, the final revision on 3), and the clock report
was extended to trace every register's clock pin back to the clock port
through the driver of each net. On the clock stage's databases it found one
cell that is not named as a tree cell in each revision:

.. code-block:: text

   base:  clock: foreign cell wire11771 (BUFx16f_ASAP7_75t_SL) before 18 registers, first u_axi.u_ar_queue.ready_q$_SDFF_PN0_
   final: clock: foreign cell wire9490 (BUFx12f_ASAP7_75t_SL) before 12 registers, first u_core1.u_decoder.held_data[14]$_DFFE_PP_

In both clock stage logs the buffer comes from inside ``clock_tree_synthesis``,
between the tree builder's per-net reports and its latency balancing:

.. code-block:: text

   [INFO RSZ-0047] Found 1 long wires.
   [INFO RSZ-0048] Inserted 1 buffers in 1 nets.
   [INFO CTS-0033] Balancing latency for clock clk_l2

These lines are the long-wire repair that ``-repair_clock_nets`` runs on the
tree's own nets. It buffers a clock net with a clock buffer from the tree's
list (``BUFx16f_ASAP7_75t_SL``), but names the repeater ``wire<N>`` as the
data repair does. In the base revision it sits on a trunk net of the
register tree (``clknet_1_1_0_clk_l2_regs`` to three loads); in the final
revision it drives the 12 decoder registers directly, where the clock
stage's leaf slew step later sized it to ``BUFx12f``. No data repair touched
a clock net: on both revisions' saved global routes, after the route
stage's ``repair_design`` and ``repair_timing``, the traced report finds
this one cell and no other (base 62.5 ps of skew with global-route
parasitics, final 75.3 ps).

Fix
---

The clock stage (``flow/cts.tcl``) renames every ``wire*`` instance that
``clock_tree_synthesis`` adds to ``clkbuf_repeat_<N>`` (``tree: 1 long-wire
repeaters renamed clkbuf_repeat_*`` in the base's clock stage log). The
clock report (``scripts/clock_report.tcl``) now fails when any register's
clock path holds a cell outside the tree's names (the tree builder's
``clkbuf_*`` and ``delaybuf_*``, the clock stage's ``clkbuf_split_*``,
``clkbuf_repeat_*``, ``clock_delay_*`` and ``gate_delay_*``, the ECO
stage's ``clock_repeat_*``) or the clock gates. It runs in both revisions'
checks (``make clock-report-final``), and ``make clock-report-selftest``
plants a plain ``BUFx4`` before one register of the base's clock stage
database and must see it fail:

.. code-block:: text

   clock: foreign cell planted_clock_buffer (BUFx4_ASAP7_75t_L) before 1 registers, first u_axi.prefer_write$_SDFFE_PN0P_
   CLOCK FAIL
   clock-report-selftest: the report failed on the planted buffer, as it must

Figures
-------

The base's clock stage was run again with the rename. It inserted 4,388
hold buffers, as before, and its clock report reads the same figures as
release 1.0's after-tree report.

=====================================  ===============  ==================
Base, after the tree (SS, placement)   Before the fix   With the rename
=====================================  ===============  ==================
Foreign cells on clock paths           1 (18 regs)      0
Skew                                   70.7 ps          70.7 ps
Port registers from the mean           39.8 ps          39.8 ps
Result                                 CLOCK FAIL       CLOCK PASS
=====================================  ===============  ==================

The final revision's clock stage was not run again with the rename in this
record; its report before the fix reads 69.8 ps of skew, as in release 1.0.
Neither revision's final layout has been rebuilt with the rename.
