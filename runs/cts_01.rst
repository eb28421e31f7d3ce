cts-01: first clock tree, hold repair stopped
=============================================

The first clock-tree run (``flow/cts.tcl`` as committed in f4cfd28) on a snapshot of the placed database from before commit c52e4c0, with
scan chains stitched by placement stripes only. The memories' clock pins
were taken off the clock before the tree and each hung on its own BUFx12,
fed from the tree net that puts it closest to 60 ps ahead of the registers
that drive it. All 16 memory clock pins landed within -14 to +18 ps of that
target.

Results
-------

Tree built, before repair (placement parasitics):

=============================================  ===============  ===============
Figure                                         Slow             Fast
=============================================  ===============  ===============
Register insertion, min / mean / max (ps)      441 / 478 / 541  264 / 288 / 337
Skew, registers only (limit 80 ps)             99.6 (fails)     73.0
Furthest port register from the mean (ps)      53.6             48.9
=============================================  ===============  ===============

Both corners together: setup WNS -204.2 ps (every failing endpoint a clock
gate's enable), hold WNS -98.2 ps and TNS -105,108 ps over 9,319 endpoints.

Repair after the tree (both corners, hold margin 15 ps, 65 minutes) brought
setup to -0.6 ps with 41 buffers and 50 resizes. Hold repair inserted 10,346
buffers (3.7 % of the area) and stopped:

.. code-block:: text

   [ERROR RSZ-0060] Max buffer count reached.

with hold WNS -75.9 ps on ``u_config.stride[3].value[5]/SI`` and TNS
-20,906 ps.

Diagnosis
---------

The tree builder balanced the gated branches (coarse gate, fine gate, then
a three-level subtree) against the ungated flops by a chain of eleven BUFx24
on the ungated branch right after the clock port. Every branch therefore
split at the port. With 5 % OCV on about 500 ps of insertion, a path between
branches loses about 50 ps of hold that no common clock path credits back.
The scan chains made it worse: stitched by placement alone, their Q to SI
links crossed gate domains everywhere. The worst link ran from a flop behind
both gates, clocked at 380.5 ps, to an ungated one clocked at 518.8 ps.
Adding ``-balance_levels`` to the tree builder changed nothing.

Fix that followed
-----------------

Run cts-02: the chains are stitched within clock groups (flops ordered by
the gated clock that drives them, then by position), and the tree stage
balances the gated leaves itself instead of leaving a delay chain at the
root.
