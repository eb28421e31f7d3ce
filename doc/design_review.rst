Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it, each hunting one kind of failure: ordinary
operation; limits, errors and mode changes; and budgets. Each row below is a
fault that a reviewer showed with a failing case, the fix that went into the
plan, and the bench run, script or flow run that covers it. Bench runs are
named by their plusargs, as ``signoff`` names them.

Rows R17 and R18 come from the same kind of review of the final revision's
change (weight multicast, with each read's tag carried at its port instead of
through the bank), worked through concrete cases at depths 1 to 3.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 30

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - Serious
     - A port's older read loses bank 3 in cycle 0. In cycle 1 both its
       entries are oldest at banks 3 and 4 and both are granted, so in cycle
       3 two words reach the port's one return register and one is lost.
     - A younger entry competes only while every older entry of its port is
       blocked by an older oldest entry of another port at the same bank or
       by a busy bank, so a port gets at most one grant per cycle.
     - Bench run ``test=window``: the case on a core port and on the DMA
       port, with a check of at most one return per port per cycle. Workload
       run ``test=workload`` (core_accepts_per_cycle). Ordering model
       ``make model``.
   * - R2
     - Serious
     - Final revision: port 0 reads word X (oldest), port 2 then writes X
       and reads X. Port 2's read rides on port 0's and returns the value
       from before port 2's own write. The same happens across ports.
     - A read rides only if it competes and no write to that word is older
       than it. A written-before flag is set at window entry. R15 gives the
       compete rule that keeps a port to one word per cycle.
     - Ordering models with multicast pass, and their variant without the
       flag fails with this case (``make model``). The final revision's bench
       run ``test=multicast``, with the older write from the reading port,
       from a lower port in the same cycle and from a third port, and
       ``make mc-bench-selftest``, which plants a ride past an older write and
       a flag that misses a same-cycle write.
   * - R3
     - Serious
     - Lying down, the four west banks' buses (1,132 wires) leave the spine
       over the bank row, where M6 is the only horizontal layer (about 1,080
       tracks after straps).
     - Upright 2:1 outline, two rows of four banks either side of a
       horizontal spine, buses on M3, M5 and M7 into the channels.
     - First placement and trial global route: congestion map, overflow and
       a count of wires across the spine's north and south edges (runs/).
   * - R4
     - Serious
     - The spine held windows, crossbars, bank request registers, return
       registers and the queue macros: about 2,400 um2 of cells in 3,650 um2,
       and the fallback did not fit the width.
     - Bank request and read registers in the channels; walkers and queue
       macros in the west strip; region densities planned near 45 %.
     - Local density per region at the first placement (runs/).
   * - R5
     - Serious
     - ``rst_n`` falls while a registered ready is high. The handshake
       completes at the edge at which the logic resets, so the transfer is
       lost. Gating the readies with ``rst_n`` leaves 81 ps for 120 um.
     - Ready flops cleared by the raw ``rst_n``; the logic's reset
       registered once and copied per region; readies rise only after the
       logic leaves reset.
     - Bench run ``test=reset``: reset in mid-traffic on every port, valid
       held through reset, an access in the first cycle after reset. Placed
       timing of the ``rst_n`` paths.
   * - R6
     - Serious
     - Yosys' clock gating ties the ICG test enable low. In shift a
       fine-gated window register gets no edge unless its functional enable
       is 1, so chains drop bits.
     - Every ICG's test enable on ``scan_en``, the inferred ones included,
       connected by the scan script.
     - Scan shift simulation through every chain on the netlist with scan
       (``make scan-shift``).
   * - R7
     - Minor
     - With a one-entry queue head and a registered read address, the head
       reloads every other cycle and a core gets 0.5 grants a cycle. With an
       unregistered address the pop drives the macro inside the loop.
     - Two-entry registered head; queue bypassed while it holds fewer than
       two entries.
     - Bench run ``test=window`` (back-to-back pops from a full queue);
       workload run.
   * - R8
     - Minor
     - Pairing write data at window entry makes ``coreN_wr_ready`` depend on
       the pop, leaving about 70 ps for the path to the pin.
     - Two-entry write-data buffer at each core port with a registered ready.
     - Placed timing report of the ``wr_ready`` ports.
   * - R9
     - Minor
     - The kit's fakeregfile_64x64 model has single-port pins, and a read and
       a write of one entry on one edge is undefined.
     - Own model with the LEF's pins, X on that collision; queue bypass near
       empty.
     - Bench run ``test=window`` (queue near empty and near full); gate-level
       simulation.
   * - R10
     - Minor
     - A coarse gate closes during reset because a unit looks idle in a
       random start state, and the unit wakes later with random state.
     - Coarse gates held open while their unit is in reset.
     - Gate-level simulation from random starts; bench run ``test=reset``.
   * - R11
     - Minor
     - With an expired age limit, a rule over all older entries leaves a bank
       idle, and a rule over competing entries breaks "grant order is age
       order".
     - The pick runs over competing entries; the interface chapter states the
       grant order among competing entries.
     - Bench run ``test=collision``: age limits 0, 1, 2 and none under
       contention, with same-word reads and writes across ports. Bench run
       ``test=window``: every core's oldest read held at a bank with limits
       0 to 3 and none, grant cycles checked against the interface's rules.
       Ordering model (``make model``) with limits zero, one and never.
   * - R12
     - Minor
     - 43 % was defined on one database, and 47 % could be read on another
       with hold buffers and repair added.
     - Both measured on the scan netlist at global placement.
     - Utilization script on both revisions.
   * - R13
     - Minor
     - The fakeregfile_64x64 Liberty gives 1.345 pJ per clock edge on each of
       two clocks, about 4.8 mW at full activity, and sign-off adds the
       macro power on top of Liberty power. The top's drop adds to the
       slice's.
     - Grid sized for Liberty power plus the stated macro power; the
       integration notes state the top's share.
     - Static IR drop at sign-off on both revisions.
   * - R14
     - Minor
     - An innermost stride that is a multiple of 8 words puts one walker on
       one bank and caps the total at 3.5.
     - Workload strides 1, 2, 3 and 5 words, no outer stride a multiple of 8,
       DMA at one beat in four cycles.
     - Workload run ``test=workload``.
   * - R15
     - Serious
     - Final revision: each of cores 0 to 3 holds read A (bank 0), then read
       B (bank 1). Core 0 wins A, which blocks A elsewhere, so the B entries
       compete and core 1 wins B. Core 2 rides both, and two words reach its
       one return register in one cycle. A ride that counts as a grant
       chains the ride and grant conditions across banks.
     - A read entry is not counted as blocked while an older read of its word
       from another port waits, so its port's younger entries neither compete
       nor ride. The ride needs no term from its port's grant.
     - Ordering models ``pipeline_multicast_three_ports`` (pass) and
       ``pipeline_three_ports_two_rides`` (the rule removed, fails with two
       grants to one port). The final revision's bench run
       ``test=multicast`` (riders and the return register), and
       ``make mc-bench-selftest``, which plants a waiting read that counts as
       blocked.
   * - R16
     - Serious
     - The writes of one walk or burst are granted out of order across
       banks. A busy that falls, or a B that is sent, at the last write's
       grant or from the write buffer lets another port read stale data.
     - ``coreN_busy`` stays 1 until every request of the core has left its
       queue, window and bank pipeline, and B is sent after every beat of
       its burst has been granted. The interface chapter states both.
     - Bench run ``test=visibility``, which reads the words at the edge after
       busy falls or B is accepted. ``make visibility-selftest`` shows it
       failing on both faults.
   * - R17
     - Serious
     - Final revision: core 1's read of a word enters its window one edge
       before core 2's read of the same word, and core 2's read rides on it.
       The interface chapter's arbitration rules and the bench's arbitration
       plan gave only the base rules, so ``test=window`` expected later edges
       for core 2's following reads and failed, and ``test=random`` seeds 1
       and 2 failed the same way. Every data and tag check passed.
     - The interface chapter states the ride and the rule for a waiting read.
       The bench's arbitration plan applies both under ``+multicast``, and the
       final revision's run list gives every base run with ``+multicast``.
     - The final revision's run list at depths 1 to 3 (``make mc-depths``,
       33 runs) and under sign-off (``make mc-bench``).
   * - R18
     - Minor
     - Final revision: the waiting-read mark that the age matrix writes when
       a read enters its window is never read before it is loaded again. A
       new entry is the youngest of its port until the next edge, where the
       mark is loaded from the reads still waiting. Writing 0 or 1 at entry
       gave the same grants in 130 spine runs at depths 2 and 3, and an
       unbounded proof (traffic on two words in each of two banks) showed
       no younger entry of the port in that cycle. The
       compares cost about 200 generic gates of the age matrix's 2,898.
     - The mark is cleared at entry, and the age matrix no longer compares a
       new read with the reads of other ports that wait or enter at the same
       edge. Those compares took the grants of the same cycle, so they added a
       path from the arbitration loop to the mark flops. The specification
       states that the mark can first be read in the cycle after entry. A Yosys
       synthesis of the age matrix alone went from 2,853 to 2,705 generic
       cells, and ``make mc-synth`` from 44,932 to 43,701 cells (18,399 to
       18,297 um2).
     - The arbitration plan's mark checks (``early_marks`` and
       ``mark_misses``, verification chapter, Final revision cases): the
       plan keeps each read's mark as the age matrix does, and a planned run
       fails if a younger read reads the mark of a read that entered in that
       cycle, or a mark that differs from the reads still waiting. The final
       revision's run list at depths 1 to 3 (``make mc-depths``, 33 runs) and
       under sign-off (``make mc-bench``), with every planned read at its
       planned edge. ``make mc-synth`` for the cell count.


A small throughput model of the R1 rule (window depth 2, strides 1, 2, 3 and 5
with DMA traffic, no partial writes) gave 3.8 to 4.0 grants per cycle. It was
an estimate for planning, and the workload run gives the figure.
