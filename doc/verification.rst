Verification
============

The slice is verified at its ports by one self-checking testbench,
``l2x_slice_tb``, written from the interface specification. The bench drives
the four core ports and the AXI4 port, and a reference model
(``tb/l2x_ref_model.sv``) judges every output at every edge. It checks each
read word against the orders that the arbitration rules allow, with partial
writes merged byte by byte, and it checks tags, handshakes, stable payloads,
``coreN_busy``, the order and content of B and R, and the outputs through
reset. Where a run knows the outcome exactly, such as the grant cycles that
the rules give on an idle slice or the data that a read must see after busy
has fallen, it checks that value as well. A run passes when its last line is
``BENCH PASS``, and it prints ``ERROR`` and ``BENCH FAIL`` on a miss.

You run every bench run under ``signoff`` with ``make bench``. Each run is
named by its plusargs, as ``signoff`` names it, and design.json lists them.
``make depths`` repeats every run at window depths 1 and 3 on a copy of the
top. Sign-off allows at most twelve runs, which together must finish within
40 s of wall time.

Bench runs
----------

.. list-table::
   :header-rows: 1
   :widths: 14 34 30 22

   * - Run
     - Drives
     - Checks
     - Rules covered
   * - ``test=workload``
     - Fills all 2,048 words. Four read walks of 1,536 words with innermost
       strides of 1, 2, 3 and 5 words, and DMA INCR bursts that move one beat
       in four cycles. Then every port stays idle.
     - core_accepts_per_cycle over 1,000 cycles, and the workload and idle
       windows that ``make idle-power`` reads
     - Throughput budget; review findings R1 and R14
   * - ``test=latency``
     - Conflict-free walks of all four cores in lockstep with several
       strides, one bank back to back, single words
     - The capture edge of every read, and unloaded_read_latency_cycles
     - Timing at the core port
   * - ``test=reset``
     - Resets of one to four cycles in mid-traffic on every port, valid held
       through reset, walks and AXI4 transfers queued for the first cycles
       after reset, a reset while a write walk waits for its beats
     - Readies low from the first reset edge, valids and busy low from the
       second, readies back one edge after release, held transfers complete
       at the second edge after release
     - Reset; R5 and R10
   * - ``test=window``
     - An oldest entry that loses its bank while a younger entry has a free
       bank, on every pair of cores and behind a partial write's busy cycle.
       DMA bursts against cores that hold banks. A full queue drained back to
       back (300 reads, so tags wrap), queues near full and near empty, age
       limits 0 to 3 and none on every core, 80 small random walks, each
       core's limit written by every core alone. DMA beats held at a crowded
       bank, and DMA beats blocked by one core's write alone (see DMA
       arbitration).
     - At most one return per port per cycle, no pause in a read stream, and
       the grant cycle of every planned read against the arbitration rules
     - Arbitration and ordering, AGE_LIMITP; R1, R7, R9 and R11
   * - ``test=collision``
     - Two cores on one word at one edge and one edge apart, for every pair
       of read, full write, partial write and empty-mask write. The same
       with the bank crowded, under age limits 0, 1, 2 and none. Strict order
       under contention, and partial writes from several ports.
     - The outcome in the order that the age rule gives, then a read of the
       word from a third core
     - The outcome table of Arbitration and ordering; R11
   * - ``test=axi``
     - INCR, FIXED and WRAP bursts, narrow and unaligned transfers, the 4 KB
       boundary and the top of the window, undecoded address bits, AxLOCK,
       every SLVERR case, write data ahead of its address, partial strobes,
       twelve bursts outstanding with back-pressure on B and R, AXI4 and cores
       on the same words
     - Every R beat and B response, with ID, response, RLAST and order
     - AXI4 behaviour
   * - ``test=visibility``
     - Core 0 writes two words while older requests of other cores hold the
       bank of one of them, with the held write first, last, and behind an
       age limit of 1. An INCR burst with one partial beat while cores hold
       the bank of its first, second or last beat, under DMA age limits none
       and 2.
     - Busy high by the second edge after the WALK and not low before the
       grants that the rules give. At the edge after busy is seen low, reads
       by cores 1 and 0 return the new data. B not before the held beat can
       be granted. An AR and a core read walk at the edge after the B
       handshake return the new data.
     - Busy; the outcomes "A request after busy has fallen" and "AXI4 read
       and AXI4 write, one word"; the B rule of AXI4 behaviour
   * - ``test=config``
     - NOP and reserved packets, unused register indices, strides written by
       other cores while walks run, two and four cores writing one register
       at one edge, CONFIG and WALK packets of one core back to back, 4-D
       walks
     - The strides that each walk uses, and the value kept after a write at
       one edge
     - Command packets; Configuration registers
   * - ``test=random,seed=1`` and ``test=random,seed=2``
     - Eight rounds of random walks, beats, CONFIG and reserved packets on
       every core and random AXI4 bursts with random back-pressure, then 50
       small random walks with every read timed
     - Every output, through the reference model
     - All of the above in mixed order

Write visibility
----------------

The arbitration grants the writes of one walk or burst out of order across
banks. A write that is blocked at a crowded bank waits, and a younger write of
the same walk is granted at a free bank first. ``test=visibility`` builds this
case and then reads the words back at the earliest moment that the interface
allows.

In the core cases, cores 1 to 3 start two-request walks at the held bank two
edges before core 0's write walk, so that their entries are older. The bench
works out every grant from the arbitration rules, times the contending reads
against them, and checks that the younger write is granted first where the
case needs it. As soon as it sees ``core0_busy`` low, it starts a read walk of
both words on core 1 (in the opposite order) and on core 0. With an age limit
of 1, core 0's younger write stops competing and waits in the window behind
the held one. A busy that ignores the window lets core 1's read pass that
write.

In the DMA cases, the burst's first W beat is held back by two edges, so that
the cores' first requests at the held bank are older than the held beat. A B
that comes before the held beat's grant can show in two ways. The B handshake
comes before the bank can have served the older reads, or the core read walk
started after B passes a beat that has not been granted. The AR that starts at
the same edge enters the DMA window behind the burst's own beats, so it
returns the new data even then.

Two planted faults in ``tests/cases/`` show that the run can fail. Each is a
sed script that you apply to a copy of the RTL, and the run fails on each
copy:

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Fault
     - File changed
     - What fails
   * - ``visibility_busy_ignores_window.sed``: busy leaves out the window and
       the bank pipeline
     - ``l2x_core_port.v``
     - The reference model's busy check fails in every run. With that check
       taken out of a copy of the bench, this run still fails on busy
       against the grants and on a stale read in the age-limit case.
   * - ``visibility_b_before_grant.sed``: B is queued without waiting for the
       burst's grants
     - ``l2x_axi_slave.v``
     - Only this run fails, on the B timing and a stale core read in the case
       with DMA age limit 2

DMA arbitration
---------------

The interface gives no edge at which a DMA request enters the window of port
4. It only follows that a beat enters after its address, or its W beat, has
been accepted. The bench therefore times DMA arbitration through core reads,
in cases where the arbitration rules fix the core read's grant for every entry
edge that the DMA beats can have.

In the held case, three cores and a FIXED burst of 16 beats crowd one bank,
and the fourth core starts a read walk over two other banks while the DMA
beats wait in both slots of their window. These reads meet no conflict, so
read k of a walk accepted at edge n must be captured at edge n+8+k. The case
runs once with each core as the reader.

In the blocked case, cores 1 and 0 each write two partial words to bank X, so
bank X is granted or busy in every cycle up to the grant of core 0's second
write at edge t. A read burst has one beat at bank X and the next at bank X+1,
in some cases after a first beat at bank X-1, so that the beat at bank X sits
in either slot of its window. The burst's address is accepted no earlier than
the edge before core 0's second write enters its window, so every DMA beat is
younger than every core write at bank X. While it is granted, that write
alone blocks the beat at bank X, so the beat at bank X+1 competes and takes
its bank if it has entered. Core 2's partial write and core 3's read of bank
X+1 enter at edge t+1. If the beat at bank X+1 entered before them, it has
been granted by edge t, and if it entered later, it is younger than both.
Either way core 2's write is granted at t+1, the bank is busy at t+2, and
core 3's read is granted at t+3 and captured at t+8, which is what the plan
of the core walks gives.

The blocked case runs at four address offsets, with and without the first
beat, under DMA age limits 8 and none, and each core in turn writes
AGE_LIMIT4. Under limit 8 the beat at bank X has waited at most four edges at
edge t for any entry edge, so the next beat may still compete. At window
depth 1, core 0's second write waits for a slot, and the run then checks only
the earliest edge of core 3's read.

Project scripts
---------------

These checks are not part of the bench. Each has a self-test target that
plants a fault and must see the check fail.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Command
     - What it does
     - Self-test
   * - ``make xcheck``
     - Simulates the RTL in Icarus with four-state values through four
       reset edges and 40 idle edges, every valid held low and every payload
       unknown. No ready, valid, busy, RLAST or scan output may be unknown
       from the second edge on.
     - ``make xcheck-selftest``: a ``cmd_ready`` without reset
   * - ``make scan-shift``
     - Writes the netlist with scan of a placed database (3_3_gpl by
       default), checks that the 16 chains hold every scan flop, and shifts
       through every chain in Icarus
     - ``make scan-shift-selftest``: one flop cut out of a chain
   * - ``make idle-power``
     - Runs ``test=workload`` on the placed netlist (3_5_repair by default)
       and compares the standard-cell power of the idle window with the
       workload window in OpenSTA at the typical corner, against 15 %
     - ``make idle-power-selftest``: the idle window swapped for the
       workload's or missing, and the ratio must rise with every coarse gate
       held open
   * - ``make clock-report-final``
     - Skew and insertion delay of the registers on the final layout, one
       session a corner, and a trace of every register's clock pin back to
       the clock port that fails on any cell not named as the tree's
     - ``make clock-report-selftest``: a plain buffer before one register
   * - ``make signoff-base``, ``make mc-signoff``
     - One revision each (``make signoff`` runs both): the whole sign-off
       run with ``--record``, the power feed points, ``xcheck`` on the
       revision's RTL, ``scan-shift`` and ``idle-power`` on its final
       database with its own bench copy (``SCAN_SRC``, ``POWER_SRC``),
       utilization at global placement, SLVT share and the clock report on
       the final layout, side by side (``scripts/run_checks.sh``, at most
       ``CHECK_JOBS`` at once), then the self-tests. The final revision also
       compares its abstract with the base's (``make lef-compare``)
     - The base's run of the self-tests above, and
       ``make lef-compare-selftest``
   * - ``make trim-check``
     - Builds the router's heap trim library (``flow/trim``), runs a test
       program (``tests/cases/trim_probe.c``) that frees 256 MB below its
       heap's top with the library loaded at a 1 s period, and passes only
       if its resident memory falls under a quarter within 3 s; a malformed
       ``L2X_TRIM_SECONDS`` must stop the program. It runs in ``ci-flow``
       and first in ``make signoff``
     - ``make trim-selftest``: the same program with the trim thread off
   * - ``make model``
     - Checks the Murphi ordering models with Rumur, for both revisions, and
       checks that each model variant with a rule taken out gives its
       expected error. It is the last step of ``make ci``.
     - Built into the target

``make ci`` runs its steps (``ci-function``, ``ci-flow``, ``mc-ci`` and
``model``) one after the other, each whether or not an earlier one failed,
and ends with a count of the steps that passed and the names of those that
failed. With a step that does not exist the count reads
``ci: 1 passed (lock), 1 failed (no-such-step)`` and the target fails
(``make ci CI_STEPS="lock no-such-step"``). The models take about 11 minutes
at three jobs.

Final revision cases
--------------------

The final revision adds weight multicast. Its bench is the same testbench,
and every run of the final revision adds ``+multicast`` (``test=multicast``
sets it by itself). The plusarg switches the arbitration plan of the
reference model to the final revision's rules:

* A read entry that competes rides on the winning read of another port at
  its word, unless its written-before flag is set, and leaves its window with
  the winner.
* The written-before flag of a read is set when it enters its window if any
  window holds a write to its word after the grants of that edge, counting
  the writes that lower ports add in the same cycle.
* A read is not counted as blocked while an older read of its word from
  another port waits in a window.

The plan also keeps each read's waiting-read mark as the age matrix does,
cleared at entry and loaded from the reads still waiting at every later edge
(review finding R18). Wherever a younger read's competing depends on a mark,
the plan counts a read that entered in that cycle (``early_marks``) and a
mark that differs from the reads that wait then (``mark_misses``). Either
count above zero is a bench error. The last lines of a run give the number
of marks read and how many of them were set. The plan holds core walks only,
so the DMA port's marks are not checked.

Every read that a base run times against the plan is then timed under these
rules, so the ten base runs check the final revision as well. Without the
plusarg the plan keeps the base rules, and ``test=window`` and ``test=random``
fail on the final RTL, because two cores read one word in some of their
planned walks. The base design.json is unchanged. The final revision's run
list is kept in ``tests/cases/multicast_runs.json``, and the final
revision's design.json takes its ``bench.plusargs`` from there:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Purpose
   * - ``test=workload,multicast`` and the nine other base runs with
       ``+multicast``
     - The base checks under the final revision's rules
   * - ``test=multicast``
     - The cases below

SRAM reads saved
~~~~~~~~~~~~~~~~

A bank reads one word per cycle, and every read passes through the same
pipeline, so a word that reaches several core ports at one edge came from one
SRAM read. At every edge the bench counts the core ports beyond the first that
receive the same word, and it reports the sum as the SRAM reads that multicast
saved. On the base revision the count is always zero. DMA reads that ride, or
that carry a core read, are not counted, because R beats pass through the
reorder buffer.

Cases
~~~~~

The interface does not give the edge at which a core's WALK packet is
accepted when it follows another WALK of that core. The directed cases are
timed for acceptance two edges after the first packet, as the RTL does. Each
case checks, before it waits for the data, that the plan gives it the
intended shape, so a different acceptance edge shows as a bench error.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Case
     - Sequence
     - Checks
   * - Riders and the return register (review finding R15)
     - One core writes a partial word at bank b, and cores 0 to 3 each read
       A (bank b) and then B (A + 1). The other three cores' reads of A enter
       in the busy cycle and their reads of B in the next cycle, and the
       lowest of them wins A by port order. The writer's walk follows its
       write. Each core is the writer once, at banks 0, 5 and 7, with the
       partial write to another row and to A itself.
     - A reaches all four ports at one edge and B at the next, at the edges
       that the plan gives, so each word was read once. Every read returns,
       and A returns the merged word when the write was to A.
   * - A ride never passes an older write (review finding R2)
     - One core reads X while a higher core writes X and then reads it (the
       write from the reading port). The ordering chapter's sequence, in
       which a lower core reads X and its write of X enters with a higher
       core's read (the write from a lower port in the same cycle). A core
       writes X between the reads of two others (the write from a third
       port). A partial write, and where needed an older read of another
       word, hold X's bank until the held read has entered. Each with four
       assignments of cores to the roles, at different banks.
     - The held read is granted in the cycle after the write and returns the
       write's data
   * - A younger write does not hold a ride back
     - Two cores read X while a higher core's write of X enters in the same
       cycle as the second read (cores 0, 1 and 3, then 1, 2 and 3)
     - The second read rides, so both reads reach their ports at one edge
       with the word from before the write
   * - A read behind an older write counts as blocked
     - A core writes X while X's bank is held, and a later read walk of
       another core reads X and X + 1. Every core is the writer with each
       other core as the reader, once with a lead read of X - 1 at a free
       bank, which puts the read of X in the window's second slot.
     - The read of X + 1 is granted beside the write and the read of X in
       the next cycle, with the write's data
   * - The same with the write in its core's second slot
     - The writer reads another word of X's bank and then writes X, while
       three partial writes keep the bank busy. Every writer and reader,
       with and without the lead read.
     - The read of X + 1 is granted beside the writer's read, and the read
       of X two cycles later with the write's data
   * - Random walks on shared words
     - 200 rounds of small read and write walks of all cores on one row, with
       random strides and age limits
     - Every read at the edge that the plan gives, and its data
   * - Workload with multicast
     - ``test=workload,multicast``. After the measured window the DMA stream
       stops and the four cores read the same 128 words from one edge on.
     - core_accepts_per_cycle (at least 3.5 at depth 2) and sram_reads_saved
       over the measured window. In the weight phase every read is timed, and
       shared_weight_reads_saved must equal the plan's 384 rides.

With one entry per window a core cannot hold a write and a read together, so
the cases with the write from the reading port or from a lower port lose
their shape at depth 1, and the bench checks the data and edges that the plan
gives them there. The case with the write from a third port keeps its shape
at every depth.

Planted faults
~~~~~~~~~~~~~~

Three sed scripts in ``tests/cases/`` plant a multicast fault in a copy of
the final RTL, and ``test=multicast`` must fail on each. You run them with
``scripts/multicast_bench.sh selftest``, and the final revision's list at
window depths 1, 2 and 3 with ``scripts/multicast_bench.sh depths``. Both
read the patched copy that ``make mc-src`` writes (``MC_SRC``, default
``build/mc/src``).

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Fault
     - File changed
     - What fails
   * - ``multicast_ride_past_write.sed``: a read rides whatever its
       written-before flag
     - ``l2x_bank_arbiter.v``
     - The case with the write from the reading port: core 2's read rides,
       reaches its port at the winning read's edge instead of two edges
       later, and returns the word from before its own write
   * - ``multicast_waiting_read_blocked.sed``: a read counts as blocked
       while an older read of its word waits
     - ``l2x_bank_arbiter.v``
     - The riders case: cores 1 and 2 take A and B in one cycle, each gets
       B's tag at A's edge with a word that is neither A nor B, and A never
       returns
   * - ``multicast_flag_misses_same_cycle.sed``: the flag misses a write
       that a lower port adds in the same cycle
     - ``l2x_age_matrix.v``
     - The case with the write from a lower port: core 2's read rides past
       core 1's write

Results
~~~~~~~

The runs below were made on the multicast RTL of the mc-rtl branch at commit
3b57e32, with the bench of commit cceada5. The depth runs used
``scripts/multicast_bench.sh depths``. The sign-off run used
``signoff run signoff/l2x_slice_mc.toml --only design,bench,mutants`` on the
copy that ``make mc-src`` patched, with this bench and a design.json that
took the run list above. ``signoff lock`` passes on the same checkout.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run or figure
     - Depth 1
     - Depth 2
     - Depth 3
     - Sign-off, depth 2
   * - Eleven runs of the final list
     - 11 pass
     - 11 pass
     - 11 pass
     - 11 pass
   * - core_accepts_per_cycle
     - 3.165
     - 3.910
     - 3.976
     - 3.91
   * - unloaded_read_latency_cycles
     - 5
     - 5
     - 5
     - 5
   * - sram_reads_saved (measured window)
     - 0
     - 1
     - 0
     - 1
   * - shared_weight_reads_saved
     - 384
     - 384
     - 384
     - 384

The standard workload saves almost no SRAM reads, because its four walks
rarely read one word in one cycle. The weight phase shows the saving when
cores share their reads.

Sign-off's mutants on the final revision caught 28 of 30 over all modules
and 19 of 20 in control logic, and no survivor lies in the multicast logic.
The three survivors left are in the base windows. Earlier runs on the mc-rtl
branch's commit bb80368, with fewer cases, left three multicast survivors:
the written-before flag of core 3's second slot held at 0, and the test of
whether one entry is a waiting read, inverted for two pairs of entries. The
rotated roles, the write-block cases and their lead reads were added for
them, and ``test=multicast`` caught all three on that commit. There, a copy
of the RTL with the waiting-read test inverted for each single pair of
entries failed ``test=multicast`` for every pair of core entries and passed
for pairs with a DMA entry, whose timing the bench does not plan.

With the waiting-read mark cleared at entry (review finding R18), the list
passes at depths 1, 2 and 3 with the figures of the table above, and
``test=multicast`` still fails on each planted fault. At depth 2 the plans of
``test=multicast`` read 572 marks, 13 of them set, and those of
``test=window,multicast`` read 3,032, one of them set. Sign-off's mutants on
that RTL caught 27 of 30 over all modules, with three more proved equivalent,
and 19 of 20 in control logic. Two of the four survivors hold a clock gate
open, and two change only which age limit above 25 disables the limit, as the
known gaps below explain. Coverage is 100 % of 605 lines and 244 of 245
branches. The branch left is the wait counter's hold at 0xFF, which no oldest
entry reaches. The whole sign-off of the final layout (run mc-route-03) gave the
same mutant counts, the same survivors and the same coverage.

On the base RTL the ten base runs without ``+multicast`` pass at depths 1, 2
and 3 with this bench, and ``test=multicast`` fails at every depth, because no
read rides.

Known gaps
----------

* The coarse clock gates cannot be seen at the ports. A gate enable stuck at
  1 keeps a window or a bank pair clocked, which has the same effect as its
  GATE_ENABLE bit at 0 and costs only power. ``make idle-power`` is the only
  check that can show it.
* A port's oldest request waits at most 1 + 8 x WINDOW_DEPTH cycles: one busy
  cycle, then each older request of the four other ports at its bank, each
  with a busy cycle if it is a partial write. Every AGE_LIMIT value above 25
  therefore acts like 0xFF at the ports, and a fault that only changes which
  of those values disables the limit cannot be seen.
* R and B timing is checked only against earliest edges. DMA arbitration is
  timed only through the core reads of the held and blocked cases.
* The bench sees busy only at the ports, so it requires busy to stay high
  until two edges after the last grant. A busy that ignored only the bank
  pipeline would pass, although the interface chapter keeps it high until the
  edge at which the write reaches its bank.
* Of the four DMA cases of ``test=visibility``, only the one with DMA age
  limit 2 fails on a B queued before the burst's grants, with a margin of
  three edges on the B timing check. The other three check visibility on the
  design as built but would not see that fault.
* An AR issued right after B cannot show an early B, because its beats queue
  behind the burst's own beats in the DMA window. Only a read from another
  port shows it.
* DMA reads that ride, or that carry a core read, are checked for data only.
  Their timing is hidden by the reorder buffer, and the count of SRAM reads
  saved leaves them out.
* The written-before flag shows only through timing and data. A flag that is
  set more often than the rules allow, for example by a younger write, slows
  rides without breaking data. The case with a younger write and the timed
  random walks on shared words are the checks that see it.
