Tournus-L2X slice specification
===============================

The slice is one of the eight shared-L2 slices of the NPU. It holds 32 KB of
tensor data in eight word-interleaved banks of 256 words of 128 bits, and it
serves the four NPU cores and the NoC DMA port. Each core drives a stride
walker through its command stream, and the walker turns a tile descriptor into
128-bit word requests. Requests of the four walkers and of the AXI4 slave wait
in small request windows. Eight age-ordered bank arbiters grant one request per
bank per cycle, and a request crossbar and a return crossbar move the data
between the five ports and the eight banks. Everything runs on one clock,
``clk_l2``, at 850 MHz.

Word interleaving and latency-tolerant requesters follow the shared-L1
clusters described in "MemPool Flavors: Between Versatility and
Specialization in a RISC-V Manycore Cluster" (section "MemPool Flavors",
Baseline MemPool), where each tile reaches its SPM banks through a
low-latency interconnect and the cores hide the extra cycles behind a
scoreboard.

What you see at the ports, the command packets and the configuration
registers are specified in the interface chapter. This chapter gives the
structure, the pipeline, the clocking, the floorplan and the budgets from which
the implementation is derived.

Revisions
---------

The base revision is built from the frozen RTL, commit 7843cb7 of the
repository. The final revision adds weight
multicast as a patch to a copy of that RTL and is laid out again in the same
outline, with the same pins and macro placement. Both are flat, with one level.
The one-cycle arbitration loop reaches every bank and every port, so a
partition boundary would cut it.

Units
-----

============================  ======  ===================================================
Unit                          Copies  Function
============================  ======  ===================================================
Command decoder               4       Splits each core's packets into walks and configuration writes
Stride walker                 4       Walks a 4-D tile and issues one word address per cycle
Pending-request queue         4       64-entry FIFO in one fakeregfile_64x64, two-entry registered head
Write-data buffer             4       Two entries at each core's write port, registered ready
Request window                5       The WINDOW_DEPTH oldest requests of a port, with data and mask
Age matrix and bank arbiters  1 + 8   Relative age of all window entries, oldest-first pick per bank
Request crossbar              1       10-to-1 selection of address, data and mask for each bank
Bank controller               8       Request register, SRAM wrapper, read register, partial-write merge
Return crossbar               1       8-to-1 selection of read data and tag for each port
AXI4 slave                    1       Burst engine, write buffer, read reorder buffer, B and R channels
Configuration registers       1       Walker strides, age limits and gate enables
============================  ======  ===================================================

The top module is ``l2x_slice`` with the parameter ``WINDOW_DEPTH`` (accepted
1 to 3, planned 2). The eight banks are ``fakeram_256x128`` macros and the four
queues are ``fakeregfile_64x64`` macros, each behind a wrapper. Clock gates and
the reset register are behind wrappers as well.

A request carries its word address (11 bits, bank in bits 2:0, row in bits
10:3), a write flag and a tag. A write also carries 128 bits of data and a
16-bit byte mask. The walker stores address, write flag and tag in its queue.
Write data comes from the core's write-data buffer in request order and is
paired with the request when the request enters its window.

The queue's head holds two registered entries. The macro's read address
depends only on the registered occupancy, and the queue is bypassed while it
holds fewer than two entries, so the macro never reads and writes one entry on
the same edge. The kit ships no usable model of ``fakeregfile_64x64``, whose
LEF has separate read and write ports, so the project keeps its own model
with the LEF's pins. It returns X when one entry is read and written on one
edge.

Core front end
--------------

The command decoder holds one packet. A CONFIG packet goes to the
configuration registers at the next edge, and a WALK packet waits there until
the last request of the running walk leaves the walker's output register for
the queue, so consecutive walks follow without a gap. The walker captures its
strides at the edge at which it starts.

The walker generates the next address from registers with adders, one per
dimension, and never multiplies. Its request passes the queue while the queue
holds fewer than two entries. Otherwise it is written into the macro, and the
head's two registers are refilled from the macro's read port. A core can hold
68 requests in front of its window: 64 in the macro, one on the macro's
output, two in the head and one in the walker's output register.

The queue relies on the macro keeping its read data while ``ren_in`` is low.
The project's model of ``fakeregfile_64x64`` does so. A macro without that
hold would need a third head register (20 flops per core).

The head and the write-data buffer use read and write pointers, so the
window's ready, which arrives late in the cycle, drives only a few pointer
flops. A write request leaves the head only together with its data beat.

AXI4 slave
----------

The AXI4 slave queues two write addresses, two read addresses and two write
beats behind registered readies. Two burst engines turn bursts into word
requests, and a two-entry output stage feeds the window of port 4, taking
read and write beats in turn. Every read takes one of eight reorder-buffer
slots, whose number is its tag, and the R channel drains the slots in order.
A read is issued only with a free slot, because the return path has no
back-pressure. The B response of a burst is queued once the grants of all its
beats have been counted, and a write burst starts only after the previous
one's grants are complete.

Arbitration
-----------

The age matrix records, for every pair of window entries, which one entered
its window first. Entries that enter in the same cycle are ordered by port
number. A port's oldest entry always competes. A younger entry competes only
while every older entry of its port is blocked, either by an older oldest
entry of another port aimed at the same bank or by that bank's busy cycle.
Both terms come from registered state. This rule gives at most one grant per
port per cycle, which matches the one-word return path of every port.

The arbiter of bank b grants the competing entry aimed at b that no older
competing entry aimed at b precedes. This is one AND-OR level over the matrix.
The grant pops the entry in the same cycle, and the window refills from the
queue head, at most one entry per cycle.

A port's age limit sets how many cycles its oldest entry may wait before the
port's younger entries stop competing. A value of 0 keeps the port strictly in
order, and the reset value (0xFF) never holds the younger entries back. Among
competing entries the oldest always wins, so no entry starves.

The ``fakeram_256x128`` bank has no byte mask. A write with a full mask takes
one bank cycle. A write with a partial mask reads the row, merges the enabled
bytes into the SRAM output, and writes the row back in the next cycle. The bank
is busy in the cycle after it grants a partial write.

Window slots are fixed. A new request goes into the lowest free slot, or,
when the window is full, into the slot that the grant frees in the same
cycle. The window's ready to its front end is therefore 1 when the window
has room or its port is granted in that cycle, and 0 while the logic is in
reset. It arrives late in the cycle, so the front ends use it only as an
enable of a few pointer flops.

To keep the loop short, each entry's oldest flag, a per-entry busy flag of
its bank and each port's expired age limit are registers, and the bank
compares between entries are made before the late window entry signal. An
unplaced estimate of the loop at depth 2 was about 640 ps with setup and
uncertainty, against the budget of 700 ps.

The grant is the point at which a request takes effect. The interface chapter
lists the outcome of every pair of requests that can meet on one word, one
bank or one configuration register. The ordering models (see the chapter on
ordering models) check these rules at the smallest size at which requests
collide.

Weight multicast
~~~~~~~~~~~~~~~~

The final revision lets reads of one word from several ports share one SRAM
read. A read entry rides on the winning read of another port at its bank when
both read the same word. The ride pops the entry with the grant, and the
return crossbar delivers the word to each port that rides. A read rides only
if it competes and no write to its word is older than it. A written-before
flag, set when the entry enters its window, records such a write.

A read entry is not counted as blocked while an older read of its word from
another port waits in a window. Its port's younger entries then neither
compete nor ride, so the waiting read rides on the older one or wins later.
This keeps a port to at most one word per cycle, rides included, and the
ride needs no term from the port's own grant, so the grant and ride
conditions do not depend on each other. Without it, a port whose oldest read
is blocked at bank 0 lets a younger read compete at bank 1, and both can
ride in one cycle on other ports' grants, so two words reach one return
register and one is lost.

In the final revision the age matrix also holds a same-word-read bit for every
pair of entries of different ports, which is set when both are reads of one
word, a written-before flag and a waiting-read mark for every entry. The bits
and the flag are written at the edge at which the entry enters its window,
from address compares made ahead of the late entry signal, as for the
same-bank bits. The flag is set when a write to the word stays in any window
after that edge, or when a lower-numbered port adds one at the same edge. A
write that is granted at that edge does not set it, because the read reaches
the SRAM only after that write has been written. The flag is kept until the
entry leaves. The mark is cleared at entry. Only a younger entry of the same
port reads it, and an entry written at edge n stays the youngest of its port
during cycle n, so the mark can first be read in cycle n + 1. From edge n + 1
on it is loaded from the same-word-read bits, and it is set while an older
read of the word at another port waits and cleared at the edge at which the
last such read leaves, by a grant or a ride. The compete rule reads the mark
from its flop, like the per-entry busy flag, so the exception for a waiting
read puts no matrix logic ahead of the pick. The ride adds one AND-OR level
after the grant, over the same-word-read bits of the winning entries. The
winner that a read rides on is always older than the read, because both
compete for one bank.

A bank read that carries riders marks each served port in the port mask of
its bank request register. The mask travels with the read through stages B
and M, and the return crossbar delivers the word to each marked port at the
same edge, so a ride has the latency of the read that it rides on. The tag
does not travel with the bank read. Each port return register carries the tag
of its own port's granted or riding read beside stages B and M, which is
possible because a port receives at most one word per cycle. The bank
request bus and the bank return bus are therefore each eight wires narrower
than in the base revision.

===========================================  ====================  ===============
State                                        Place                 Bits, depth 2
===========================================  ====================  ===============
Same-word-read matrix, different ports       Age matrix            40
Written-before flags                         Age matrix            10
Waiting-read marks                           Age matrix            10
Tag in stages B, M and X, with two valids    Port return register  5 x 26
Tag in the bank request and read registers   Bank controller       removed, 8 x 24
===========================================  ====================  ===============

A word lives in one bank, and a bank reads one row per cycle. Reads of one
word that reach several ports at the same edge therefore come from one SRAM
read, so you can count the SRAM reads that multicast saves at the ports. The
spine's ``ride`` vector (one bit per window entry) marks the same reads inside
the design.

Pipeline and latency
--------------------

=====  =====  ============  ==============================================================
Stage  Cycle  Place         Work
=====  =====  ============  ==============================================================
W      0      Spine         Pick, grant, pop, request crossbar into the bank request register
B      1      Bank channel  Bank request register to the SRAM pins
M      2      Bank channel  SRAM read data into the bank read register, partial-write merge and write-back
X      3      Spine         Return crossbar into the port return register
P      4      Port          Port return register drives ``coreN_rd_*``
=====  =====  ============  ==============================================================

A request written into its window at edge 0 is at the core port during cycle
4, and the core captures it at edge 5. The specification's limit is 6 cycles,
so one cycle of margin remains. After a lost arbitration a request can wait
behind its port's older entry, which is a conflict and lies outside the bound.

In front of the window, a WALK packet accepted at edge n is in the command
register after edge n, the walker loads it at edge n+1 and holds its first
address in its output register after that edge, the queue bypass moves it into
the head at edge n+2, and it enters the window at edge n+3.

Throughput
----------

Four cores can each receive one grant per cycle, so the peak is 4 core
requests per cycle. The specification asks for at least 3.5 on the sustained
mixed-stride workload at a window depth of 2: all four walkers always have a
request ready, their innermost strides are 1, 2, 3 and 5 words, no outer stride
is a multiple of 8 words, and the DMA port streams INCR bursts at one beat in
four cycles. An innermost stride that is a multiple of 8 words would keep one
walker on one bank and cap the total at 3.5, so the workload avoids it.

The window depth moves the size most. The specification accepts depths of 1
to 3, and the throughput figure is stated for 2.

Reset
-----

``rst_n`` is active low and synchronous to ``clk_l2``. The raw ``rst_n``
clears every ready flop at the first edge at which it is sampled low. The
logic's reset is ``rst_n`` registered once, with one copy for each region, so
the reset net has a full cycle to reach the bank channels. The readies rise
only after the logic has left reset. So no port accepts a transfer while the
logic behind it is in reset. The interface chapter gives the cycle-exact
behaviour.

Coarse clock gates are held open while their unit is in reset. A unit that
looks idle in a random power-up state would otherwise close its gate before
its reset arrives and wake later with random state.

Clocks, modes and test
----------------------

=====  ==========  ===========  ======================================================
Mode   Period      Frequency    Use
=====  ==========  ===========  ======================================================
func   1.176 ns    850 MHz      Functional operation; ``scan_en`` is 0
shift  10 ns       100 MHz      Scan shift; ``scan_en`` is 1
=====  ==========  ===========  ======================================================

Both modes use 35 ps of setup and 8 ps of hold uncertainty and 5% on-chip
variation. Setup is signed off at the slow corner (SS, 0.63 V, 100 C) and hold
at the slow and fast corners. There is no asynchronous clock.

Every flop is a scan flop (SDFH). The scan flops are swapped in and stitched by
the project's own script after global placement, in sixteen chains on
``scan_in[i]`` and ``scan_out[i]``. Every clock gate is the kit's ICG, with its
test enable on ``scan_en``, the gates that synthesis infers included, because
Yosys ties that pin low.

There are two levels of clock gating. A coarse gate sits at the root of each
unit's subtree: each walker with its queue and write buffer, each window, each
bank pair (both controllers and both SRAM clock pins), the AXI4 slave and each
port return register. A bank pair's gate opens on any valid window entry
aimed at the pair, an early signal, rather than on the late grant. It closes when its
unit is idle and its GATE_ENABLE bit allows it, and it is held open while the
unit is in reset. Fine gates on wide enabled registers are inferred in
synthesis. The clock trunk, the command inputs, the configuration registers and
the port handshakes stay on the free-running clock.

Port budgets
------------

Port delays count from the mean clock arrival at the registers.

=================  ============  ===============  ================================================
Interface          Outside       Inside (func)    Reason
=================  ============  ===============  ================================================
Core ports, reset  470 ps        706 ps           The cores' link registers sit at the slice edge
AXI4               590 ps        586 ps           The NoC switch sits across the channel
All (shift)        3,000 ps      7,000 ps         The top's test controller at 100 MHz
=================  ============  ===============  ================================================

Every core and AXI4 input goes straight into a register, and every output comes
from one, so each side of a port path is one wire and a buffer or two. The
inside budget above is the period less the outside delay, before 35 ps of
uncertainty and the register's setup.

Floorplan
---------

The outline is a 2:1 rectangle standing upright, so the cores' north and south
edges are the short ones. Lying down, the only horizontal layer over a bank row
would be M6, which cannot carry the bank buses. Standing up, two rows of four
banks face a horizontal spine, and the buses run vertically on M3, M5 and M7.

Sizes
~~~~~

================================  ===================  ==============================================
Item                              Value                Derivation
================================  ===================  ==============================================
Bank macro                        16.72 x 84.0 um      Kit LEF, 1,404.5 um2, 8 instances
Queue macro                       8.36 x 28.0 um       Kit LEF, 234.1 um2, 4 instances
Macro area                        12,172 um2           8 x 1,404.5 + 4 x 234.1
Standard-cell area (frozen)       7,346 um2            Scan netlist at global placement, run place-01
Core area at 43 %                 29,255 um2           12,172 + 7,346 / 0.43
Core                              120.42 x 243.0 um    Width rounded up to 0.054 um, height to rows
Die                               122.58 x 245.16 um   Core plus 1.08 um on each side, 2:1
Die area                          30,051.7 um2         Frozen at RTL freeze
================================  ===================  ==============================================

Utilization is the standard-cell area (logic, flops, buffers, clock gates and
ties, without taps, fill and decap) over the core area less the macro area. It
and the cell count are measured on the scan netlist at global placement, for
both revisions. The outline was fixed at RTL freeze at 43 % with the base
netlist, and the final revision must land near 47 % in the same outline. The
die is exactly 2:1, and the core width solves 2w^2 + 2mw = 12,172 + 7,346 /
0.43, with m the 1.08 um core margin.

Rows
~~~~

==============  ===========  =======================================================================
North to south  Height (um)  Contents
==============  ===========  =======================================================================
North band      10           Core 0 and core 1 port registers, write-data buffers, command decoders
Bank row A      84           Banks 0 to 3 in two mirrored pairs, each pair's pins facing its channel
Spine           55           Windows, age matrix, arbiters, both crossbars, port return registers
Bank row B      84           Banks 4 to 7, as row A
South band      10           Core 2 and core 3, as the north band
==============  ===========  =======================================================================

=================  ============  ===========================================================
West to east       Width (um)    Contents
=================  ============  ===========================================================
West strip         29.5          Walkers and queue macros of cores 0 and 1 at the north end and of cores 2 and 3 at the south end, macro pins facing east; the AXI4 slave between them at the spine
Bank pair          16.7+11+16.7  Bank (MY), channel with both bank controllers, bank (R0)
Gap                2             Pairs stand back to back
Bank pair          16.7+11+16.7  As above
=================  ============  ===========================================================

The bank's pins all lie on its west edge on M4. In each pair the western bank
is mirrored (MY) and the eastern one is not (R0), so both face the channel
between them, and the two pairs stand back to back. The channels are 11 um
wide, below the 14 um at which the stock tap script places taps, so the
project's tap script fills them.

Each bank's request bus (about 155 wires) and return bus (128) run from the
spine into its channel. The busiest cut is the spine's north edge, crossed by
row A's four buses and the data of cores 0 and 1: about 1,850 wires against
about 4,000 vertical tracks on M3, M5 and M7 after the grid. The bank macros
need 50 ps of hold on every input. Their clock pins are taken off the clock
before the tree is built and each is hung on its own buffer, fed from the
tree net that puts it about 60 ps ahead of the registers that drive the bank,
so the bank inputs meet their hold without a row of hold buffers in the
channels. The channels still keep room for repair buffers.

At 7,000 um2 of cells the plan puts about 45 % local density in the spine, 30 %
in the bands, 45 % in the channels (hold buffers included) and 40 % in the west
strip. If placement shows any region above about 65 %, logic moves between the
spine, bands and strip before the rows change.

The bands' port registers capture the cores' inputs, whose budget starts at
the mean clock arrival with a minimum delay of 0, so the clock stage gives
each input about two hold buffers after placement, beside registers that
global placement has packed against the band's edge. Global placement
therefore leaves 40 % of each band free (a partial placement blockage that
only global placement reads), which holds the bands near the planned 30 %
after legalization and at most about 70 % in 5 um bins after the clock
stage (run route-11; route-10b, without it, reached 77 % and left its last
router markers in the south band under channel B1).

Pins
~~~~

=================  =======  ==============================  =====
Interface          Edge     Place                           Pins
=================  =======  ==============================  =====
Core 0, core 1     North    West and east halves            2 x 350
Core 2, core 3     South    West and east halves            2 x 350
AXI4               West     Centred on the spine            420
clk_l2, rst_n      East     At the spine                    2
Scan               East     Beside the clock                33
=================  =======  ==============================  =====

Power
-----

The grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps that carry the
block's supply pins. M8 and M9 belong to the top, whose M8 straps land on the
M7 straps. Signals stay on M1 to M7. Static IR drop is at most 3 % of the
supply on each rail, with 4 mW for each bank and 1.5 mW for each queue macro,
added to the macros' Liberty power. The top's feed points are modelled on the
M7 straps, and the integration notes state the top strap pitch that this
assumes. The top's own drop comes on top of the slice's, so the 3 % is the
slice's share of the chip's budget.

Budgets
-------

=====================  ==========================================================================
Budget                 Value
=====================  ==========================================================================
Cells, base            About 48,000 (final about 52,000), scan netlist at global placement, without taps, fill and decap
Loop in stage W        Under 700 ps at SS after clock-to-Q, setup, 35 ps uncertainty and 5 % OCV, out of 1,176 ps
Bank SRAM              218 ps clock-to-Q (typical view, derated 10 %), 50 ps setup and 50 ps hold on inputs
Read latency           5 edges against a limit of 6
Throughput             At least 3.5 core requests granted per cycle at WINDOW_DEPTH 2 on the workload run
Idle power             Standard-cell power with all ports idle at most 15 % of the workload's
Threshold voltage      LVT is the main flavour, SLVT at most 32 % of cells
Clock skew             At most 80 ps
Static IR drop         At most 3 % of the supply on each rail
=====================  ==========================================================================

The bank SRAM has a typical Liberty view only, so every figure that rests on
its timing or power is an estimate.
