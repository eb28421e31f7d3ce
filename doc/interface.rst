Interface specification
=======================

This chapter specifies everything that you can see at the ports of
``l2x_slice`` and in its configuration registers. It is written so that a
testbench can be built from it alone. All ports are synchronous to the rising
edge of ``clk_l2``. Edges are numbered in the text below, and "at edge n" means
that a register samples or changes at that edge.

Memory organization
-------------------

The slice holds 2,048 words of 128 bits (32 KB). A word address has 11 bits.
Bits 2:0 select one of eight banks and bits 10:3 select the row in that bank,
so consecutive words lie in consecutive banks.

Core requests use word addresses. The AXI4 port uses byte addresses, of which
bits 14:4 form the word address and bits 3:0 the byte lane. Bits 39:15 are not
decoded, so the slice repeats every 32 KB of the AXI4 address space.

Byte ``k`` of a word is bits ``8k+7:8k`` of the data bus, and bit ``k`` of a
byte mask enables that byte.

Reset removes no data from the banks. The contents of a word are unknown from
power-up until it is first written.

Ports
-----

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

============  =========  =====  ====================================================
Port          Direction  Width  Description
============  =========  =====  ====================================================
clk_l2        in         1      Clock, 850 MHz in functional mode, 100 MHz in scan shift
rst_n         in         1      Reset, active low, synchronous to ``clk_l2``
scan_en       in         1      Scan shift enable; 0 in functional mode
scan_in       in         16     Scan chain inputs
scan_out      out        16     Scan chain outputs; 0 in the RTL, driven after scan insertion
============  =========  =====  ====================================================

Core ports
~~~~~~~~~~

Each of the four cores (N is 0 to 3) has the ports below.

=================  =========  =====  ================================================
Port               Direction  Width  Description
=================  =========  =====  ================================================
coreN_cmd_valid    in         1      Command packet valid
coreN_cmd_ready    out        1      Command packet ready, from a register
coreN_cmd_data     in         64     Command packet
coreN_wr_valid     in         1      Write data beat valid
coreN_wr_ready     out        1      Write data beat ready, from a register
coreN_wr_data      in         128    Write data
coreN_wr_mask      in         16     Byte enables of the write data
coreN_rd_valid     out        1      Read data valid, one cycle per word
coreN_rd_data      out        128    Read data
coreN_rd_tag       out        8      Tag of the read that the data answers
coreN_busy         out        1      The core's walker or any of its requests is active
=================  =========  =====  ================================================

A transfer on a valid/ready pair takes place at an edge at which both are 1.
A sender must keep valid and the payload stable until the transfer. The read
data has no ready, because the core always accepts it.

``coreN_rd_data`` and ``coreN_rd_tag`` keep their values while
``coreN_rd_valid`` is 0, and are 0 after reset until the first read returns.

AXI4 slave port
~~~~~~~~~~~~~~~

The AXI4 port follows the AMBA AXI4 protocol with a 128-bit data bus, 40-bit
addresses and 6-bit IDs. The signals present are listed below. AxCACHE, AxPROT,
AxQOS, AxREGION and the user signals are not implemented.

=======  ========================================================================
Channel  Signals
=======  ========================================================================
AW       axi_awid[5:0], axi_awaddr[39:0], axi_awlen[7:0], axi_awsize[2:0], axi_awburst[1:0], axi_awlock, axi_awvalid, axi_awready
W        axi_wdata[127:0], axi_wstrb[15:0], axi_wlast, axi_wvalid, axi_wready
B        axi_bid[5:0], axi_bresp[1:0], axi_bvalid, axi_bready
AR       axi_arid[5:0], axi_araddr[39:0], axi_arlen[7:0], axi_arsize[2:0], axi_arburst[1:0], axi_arlock, axi_arvalid, axi_arready
R        axi_rid[5:0], axi_rdata[127:0], axi_rresp[1:0], axi_rlast, axi_rvalid, axi_rready
=======  ========================================================================

``axi_awready``, ``axi_wready`` and ``axi_arready`` come from registers.

Command packets
---------------

A core controls its stride walker and the shared configuration registers with
64-bit packets on its command port. Bits 63:60 give the packet type. Packets of
one core take effect in the order in which they are accepted.

======  ==========  ===========================================================
Type    Name        Function
======  ==========  ===========================================================
0x0     NOP         No effect
0x1     WALK        Start a walk of the core's stride walker
0x2     CONFIG      Write one configuration register
others  (reserved)  No effect
======  ==========  ===========================================================

WALK packet
~~~~~~~~~~~

=======  ============  ========================================================
Bits     Field         Description
=======  ============  ========================================================
63:60    type          0x1
59       write         1 for a write walk, 0 for a read walk
58:48    base          Word address of the first request
47:32    (reserved)    Ignored
31:24    extent3       Number of steps of dimension 3, less one
23:16    extent2       Number of steps of dimension 2, less one
15:8     extent1       Number of steps of dimension 1, less one
7:0      extent0       Number of steps of dimension 0 (innermost), less one
=======  ============  ========================================================

The strides are the walker's defaults in register WALK_STRIDEN at the edge at
which the walk starts. A later change of that register does not affect a walk
that has started.

The walker issues one word request for every index ``(i3, i2, i1, i0)``, with
``0 <= ik <= extentk``, in the order of a loop nest with ``i0`` innermost, at the
word address ``(base + i0*s0 + i1*s1 + i2*s2 + i3*s3) mod 2048``. A walk issues
at most one request per cycle.

A read walk returns one word on ``coreN_rd_*`` for each request. A write walk
takes one beat from the core's write data port for each request, in request
order, and writes the beat's data under its byte mask. A beat whose mask is all
ones writes the whole word. Any other mask, all zeros included, gives a partial
write, which leaves the bytes outside the mask unchanged and takes one extra
bank cycle. Beats may arrive before or after the WALK packet. Beats that a walk
does not use wait for the next write walk.

A WALK packet that arrives while the walker is busy waits in the command
register until the last request of the running walk leaves the walker's output
register for the queue, and starts at that edge, so consecutive walks follow
without a gap. ``coreN_cmd_ready`` is 0 from the edge at which a WALK packet
is accepted to the edge at which its walk starts, so the port accepts at most
one WALK packet every two edges and packets behind it wait at the port. A
CONFIG, NOP or reserved packet never waits, and the port accepts one such
packet per cycle.

CONFIG packet
~~~~~~~~~~~~~

=======  ============  ========================================================
Bits     Field         Description
=======  ============  ========================================================
63:60    type          0x2
59:56    (reserved)    Ignored
55:48    index         Register index
47:0     value         Register value, right-aligned; bits above the
                       register's width are ignored
=======  ============  ========================================================

Tags
~~~~

Each walker numbers its read requests with an 8-bit tag that starts at 0 after
reset and counts up by one for every read request, modulo 256, across walks.
Write requests take no tag, and their data never returns. Reads of one core may return out of order when
they meet bank conflicts, and ``coreN_rd_tag`` tells you which read a word
answers. A core may have at most 256 reads outstanding. The window, queue and
pipeline hold at most 68 + WINDOW_DEPTH + 4 requests of one core, so a tag
cannot be reused while its read is outstanding.

Busy
~~~~

``coreN_busy`` is 1 while a WALK packet of core N waits in its command
register, while the walker of core N is walking, and while any request of core
N is in its queue, its window or the bank pipeline, up to and including the
cycle in which a read's data is on ``coreN_rd_*`` and the edge at which a
write's data is written into the bank. Write beats that wait for a write
walk do not hold it at 1. It comes from a register, so it follows
these conditions one cycle late. Once you have seen ``coreN_busy`` at 0 after a
write walk, every write of that walk is visible to every later request from any
port.

Configuration registers
-----------------------

The configuration registers are shared by all cores. Any core can write any of
them with a CONFIG packet. They cannot be read back. A CONFIG packet accepted
at edge n writes its register at edge n+1.

=============  ======  =====  ===============  ==============================================
Register       Index   Bits   Reset value      Function
=============  ======  =====  ===============  ==============================================
WALK_STRIDE0   0x00    48     0x000000000001   Strides of walker 0
WALK_STRIDE1   0x01    48     0x000000000001   Strides of walker 1
WALK_STRIDE2   0x02    48     0x000000000001   Strides of walker 2
WALK_STRIDE3   0x03    48     0x000000000001   Strides of walker 3
AGE_LIMIT0     0x04    8      0xFF             Age limit of core 0's window
AGE_LIMIT1     0x05    8      0xFF             Age limit of core 1's window
AGE_LIMIT2     0x06    8      0xFF             Age limit of core 2's window
AGE_LIMIT3     0x07    8      0xFF             Age limit of core 3's window
AGE_LIMIT4     0x08    8      0xFF             Age limit of the AXI4 port's window
GATE_ENABLE    0x09    15     0x7FFF           Clock-gate enables
=============  ======  =====  ===============  ==============================================

A write to any other index has no effect.

WALK_STRIDEN holds four signed 12-bit strides in words: s0 in bits 11:0, s1 in
23:12, s2 in 35:24 and s3 in 47:36.

AGE_LIMITP sets how many cycles the oldest request of port P may wait before
the port's younger requests stop competing for banks. The port counts the
edges that its current oldest request has stayed in the window without a
grant. In the cycle in which a request has just become the oldest the count is
0, and the younger requests may compete in every cycle in which the count is
below AGE_LIMITP. The value 0 therefore keeps the port strictly in order. The
value 0xFF disables the limit, which is the reset state. A new AGE_LIMIT value
from a CONFIG packet accepted at edge n is used by arbitration from the cycle
after edge n+2.

GATE_ENABLE allows the coarse clock gate of a unit to close while that unit is
idle. Bits 3:0 are the walkers of cores 0 to 3, bits 8:4 the request windows of
ports 0 to 4, bits 12:9 the bank pairs 0 and 1, 2 and 3, 4 and 5, 6 and 7, bit
13 the AXI4 slave and bit 14 the port return registers. The register changes
power only. No value changes what you see at the ports.

When two cores write the same register at the same edge, the value of the
higher-numbered core is kept.

Timing at the core port
-----------------------

The read latency is counted from the edge at which a request is written into
its port's request window to the edge at which the core captures its data.
Without conflicts it is 5, against the specification's limit of 6.

A WALK packet accepted at edge n, with the walker idle and its queue and window
empty, writes its first request into the window at edge n+3, and its k-th
request (counted from 0) at edge n+3+k while nothing stalls the walk. After a
stall the later requests enter at most one per edge, and their timing is
otherwise free. A write walk keeps this timing only if each write's beat has
been accepted by edge n+2+k. Without conflicts the data of the k-th read is
on ``coreN_rd_data`` in the cycle that follows edge n+7+k and is captured by
the core at edge n+8+k.

A request meets a conflict when an older request of another port that competes
for the same bank wins it, when its bank is busy in the cycle after a partial
write, or when an older request of its own port is still waiting.

Arbitration and ordering
------------------------

Each port (cores 0 to 3 are ports 0 to 3, the AXI4 slave is port 4) has a
request window that holds its WINDOW_DEPTH oldest requests. The planned depth
is 2. Each bank grants at most one request per cycle and each port receives at
most one grant per cycle.

* The oldest request in a window always competes for its bank.
* A younger request competes only while every older request of its own port is
  blocked, either by an older oldest request of another port aimed at the same
  bank or by that bank's busy cycle, and only while the port's age limit has
  not expired.
* Among the requests that compete for a bank, the one that entered its window
  first is granted. Requests that entered in the same cycle are ordered by port
  number, lowest first.
* The grant is the point at which a request takes effect. Requests to one bank
  take effect in grant order.

From these rules follow the outcomes below, wherever two requests can meet.

=========================================  ==================================================================
Requests that meet                         Outcome
=========================================  ==================================================================
One port, one word, any operations         Take effect in request order
One port, different words                  Reads may return out of order; ``rd_tag`` identifies them
Two ports, one word, both competing        The one that entered its window first takes effect first
Two ports, one word, otherwise             The order is free; each read returns the word as it was before
                                           or after the other port's write, with a partial write applied
                                           byte by byte, never a mix of two full writes
Two ports, one bank, different words       Independent; only the timing changes
A request after busy has fallen            Sees every earlier write of that core
AXI4 read and AXI4 write, one word         The order is free unless the read address is accepted after the
                                           write's B response, in which case the read sees the write
Two cores, one configuration register,     The higher-numbered core's value is kept
same edge
CONFIG and a walk of the same core         The walk uses the strides in force when it starts
=========================================  ==================================================================

The age limit guarantees that a port's oldest request is granted within a
bounded time. Among competing requests the oldest always wins, so no request
starves.

In the final revision (weight multicast) two rules are added. A read that
competes for its bank, and that no older write to its word precedes in any
window, rides on the granted read of another port when both read the same
word: it is served by the same SRAM read and its data reaches its port at the
same edge as the granted read's, with its own ``rd_tag``. A read is also not
counted as blocked while an older read of its word from another port waits in
a window, so its port's younger requests neither compete nor ride until it is
served. A port still receives at most one word per cycle. The outcomes in the
table above are unchanged, and a riding read returns the word as the granted
read does.

AXI4 behaviour
--------------

The AXI4 port's requests enter the window of port 4 in address order of each
burst. Read and write bursts share that window.

* Bursts: FIXED, INCR and WRAP are supported, with AxLEN up to 255 (256 beats)
  and AxSIZE from 0 to 4 (1 to 16 bytes). WRAP needs 2, 4, 8 or 16 beats.
* Narrow and unaligned transfers follow the AXI4 address rules. Every beat
  addresses the word that contains its address. A write uses WSTRB unchanged
  as its byte mask, and a read returns the whole word on every beat.
* A write beat with all sixteen strobes set writes a full word. Any other
  strobe value gives a partial write of the strobed bytes.
* The slave does not check the 4 KB rule. A burst that crosses a 4 KB
  boundary continues at the next addresses, and since bits 39:15 are not
  decoded, a burst that runs past the top of the 32 KB window continues at
  word 0.
* Exclusive access is not supported. A read or write with AxLOCK set is carried
  out as a normal access and answered OKAY, which tells the master that the
  exclusive access failed.
* A burst with AxBURST 3 (reserved), AxSIZE above 4 or a WRAP length that is
  not 2, 4, 8 or 16 beats is answered SLVERR and does not touch the banks. A
  bad read returns all its beats with RRESP SLVERR and zero data. A bad write
  accepts and discards all its W beats and returns one B with SLVERR.
* Write data may arrive before its write address. The slave buffers up to
  two write addresses, two read addresses and two write beats.
* The number of beats of a burst comes from AxLEN. WLAST is not checked.
* When read and write beats both wait for the window, they take turns beat by
  beat. A write burst's first beat waits until every beat of the previous
  write burst has been granted, so short write bursts leave a gap of about
  five cycles between them.
* A WRAP burst whose start address is not aligned to its size (which AXI4
  forbids) uses the given address for its first beat and aligned addresses
  within the wrap boundary for the rest.
* B responses are returned in the order of the write addresses, and each B is
  sent after every beat of its burst has been granted. R beats are returned in
  the order of the read addresses, with RLAST on the last beat of each burst,
  whatever their IDs.
* ``axi_bvalid`` and ``axi_rvalid`` stay 1 with stable payload until the master
  accepts them. ``axi_rdata``, ``axi_rid``, ``axi_rresp`` and ``axi_rlast``
  keep their values while ``axi_rvalid`` is 0, as do ``axi_bid`` and
  ``axi_bresp`` while ``axi_bvalid`` is 0, and all are 0 after reset.

Reset
-----

There is one clock domain and one reset. ``rst_n`` must be sampled 0 at two
edges at least. While ``rst_n`` is 0 the slice holds no request, walk,
command, write beat, read return or AXI4 transaction, and the configuration
registers return to their reset values.

Every ready output (``coreN_cmd_ready``, ``coreN_wr_ready``, ``axi_awready``,
``axi_wready``, ``axi_arready``) is cleared at the first edge at which
``rst_n`` is sampled 0, so no transfer completes at any later edge until reset
ends. The logic behind the ports is reset from the next edge on. Every valid
output (``coreN_rd_valid``, ``axi_bvalid``, ``axi_rvalid``) and every
``coreN_busy`` is 0 from the second edge at which ``rst_n`` is sampled 0. A
read return, R beat or B response that is on its port in the cycle after the
first low edge may still complete at the second; no other read in flight
returns.

When ``rst_n`` is sampled 1 again at edge r, the readies rise at edge r+1, so
the first transfer on any port can complete at edge r+2. A sender may hold its
valid through reset; its transfer then completes at edge r+2.

A transfer that completed before reset, and every request in flight, is
discarded. A write that was accepted before the reset may or may not reach its
bank, so the words that such writes address are unknown until they are
written again.
