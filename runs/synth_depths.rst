Synthesis at window depths 1, 2 and 3
=====================================

Run on the RTL of commit 2ef331b with the flow's synthesis settings
(``flow/config.mk``) and ``VERILOG_TOP_PARAMS`` set to each depth, before scan.
The cell counts are Yosys' ``stat`` after mapping. The chip area includes the
twelve macros (12,172 um2), which are subtracted in the last column.

=====  ========  ===============  ====================
Depth  Cells     Chip area (um2)  Standard cells (um2)
=====  ========  ===============  ====================
1      36,418    17,218           5,046
2      41,906    18,135           5,962
3      50,061    19,231           7,059
=====  ========  ===============  ====================

Each step of depth adds about 8,000 cells, nearly all in the windows, the
age matrix and the request crossbar's inputs. At depth 2 the scan netlist at
global placement (run place-01) has 44,880 cells, because synthesis buffers
and the port buffers of the flow come on top. Depth 3 would land near
53,000 by the same step. The specification plans about 48,000, so depth 2
(about 3,100 short) is nearer than depth 3 (about 5,000 over), and it is
also the depth at which the throughput figure is stated. WINDOW_DEPTH stays 2.

The bench passes at every depth (``make depths``), with 3.198, 3.910 and
3.976 core accepts per cycle at depths 1, 2 and 3. Depth 1 misses the
specification's 3.5.
