cts-02: clock tree with gated leaves balanced, hold met
=======================================================

The clock-tree stage (``make cts``) on the placement rebuilt with scan chains
stitched within clock groups, with the flow of commit 52447f1. Both
corners are loaded, with placement parasitics.

Changes from cts-01
-------------------

- ``flow/gpl.tcl`` groups each stripe's flops by the gated clock on their CLK
  pin before it orders them by position, so a shift link leaves its subtree
  only between groups.
- ``flow/cts.tcl`` sizes up the 120 inferred clock gates, builds the tree, and
  then balances the 1,091 leaf nets itself: it removes delay buffers from
  late leaves and adds them to early ones until every leaf's mean arrival
  lies in one window, instead of leaving a delay chain at the root.
- The memories' clock pins are hung as in cts-01. All sixteen landed within
  -7 to +12 ps of their 60 ps-early targets (370 to 394 ps at SS).

Results
-------

.. code-block:: text

   placed: setup WNS 74.1 ps, TNS 0.0 ps
   placed: hold WNS -10.7 ps, TNS -1014.7 ps
   leaf balance: 1091 leaf nets, means 409.0 to 504.7 ps, median 440.4 ps
   leaf balance: round 1 added 254 delay buffers, means 419.8 to 476.4 ps
   tree: setup WNS -74.2 ps, TNS -96.2 ps
   tree: hold WNS -59.7 ps, TNS -55039.4 ps
   [INFO RSZ-0032] Inserted 5854 hold buffers.
   cts: setup WNS 13.9 ps, TNS 0.0 ps
   cts: hold WNS 8.5 ps, TNS 0.0 ps

``scripts/clock_report.tcl`` (registers only, placement parasitics):

=====================================  =================  =================
Figure                                 Slow               Fast
=====================================  =================  =================
Registers on the tree                  9,784 of 9,784     9,784 of 9,784
Insertion, min / mean / max (ps)       423 / 444 / 477    257 / 275 / 305
Skew (limit 80 ps)                     54.3               48.2
Port registers, furthest from mean     28.4 ps            29.4 ps
=====================================  =================  =================

======================  ================  ==========
Figure                  cts-01            cts-02
======================  ================  ==========
Skew at SS              99.6 ps           54.3 ps
Hold TNS before repair  -105,108 ps       -55,039 ps
Hold buffers            10,346 (stopped)  5,854
Hold WNS after repair   -75.9 ps          +8.5 ps
Setup WNS after repair  -0.6 ps           +13.9 ps
======================  ================  ==========

What is open
------------

The figures rest on placement parasitics and on the memories' typical-only
views. The constraints are read again after the tree with ``scan_en`` left
free, as every stage reads them, so the shift links got hold repair too: the
hold buffers sit in front of 1,884 D pins, 595 SI pins (about the number of
group boundaries) and 1,364 logic inputs. Standard-cell area grew from 7,648
to 8,837 um2 in this stage (clock buffers 617, dummy loads 59, delay and
balance buffers 81, memory clock buffers 4, hold buffers 427). Global
routing follows in run grt-01.
