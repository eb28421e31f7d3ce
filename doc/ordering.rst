Ordering models
===============

The slice's ordering rules are the arbitration order, the partial-write
merge and, in the final revision, weight multicast. They are model-checked
with Rumur at the smallest size at which requests collide: two ports,
``WINDOW_DEPTH`` 2, two banks, two words and two bytes per word. The final
revision's riding rule is also run with three ports, the smallest number at
which one port can ride on the grants of two other ports in one cycle. Two
Murphi models are kept in ``model/``. The pipeline model follows stages W, B
and M cycle by cycle with all their tables. The message model states the
same rules at the level of requests, grants and data returns, with no clock.

You run every check with ``make model``, which is also the last step of
``make ci``. Each run copies a model into ``build/model/``, sets its
constants, generates the verifier with Rumur and compiles it with
``cc -O2 -mcx16``. A run must finish within 900 s on two threads. A time-out, a missing tool or an unexpected
result fails the target. Each log is kept as ``build/model/RUN.log``, with
the error trace of a run that must fail.

Pipeline model
--------------

The model holds the tables that stage W reads and writes:

- one window of two entries per port (``PORTS`` is 2, or 3 in the
  three-port runs), kept in age order (slot 0 is the oldest), with
  operation, word, write data, byte mask and written-before flag;
- the age matrix between entries of different ports, in which entries that
  enter in one cycle are ordered by port number;
- the same-word matrix, set when an entry enters its window;
- the age-limit counter of each port, with limits zero, one and never;
- the busy flag of each bank;
- the bank request register (stage B) and the bank read register and
  write-back (stage M) of each bank, the SRAM and its output latch.

Each cycle, every entry that competes is marked, and each bank that is not
busy grants its oldest competing entry. A port's oldest entry always
competes. A younger entry competes only while its port's age limit allows it
and every older entry of its port is blocked, either by an older
oldest-entry of another port aimed at the same bank or by that bank's busy
cycle. In the final revision the read entries that ride on a winning read are
marked next. The grant and every ride pop their entries at the edge, and each
port may then add one new entry. A partial write reads the row at the end of
stage B and writes the merged row at the end of stage M, so its bank is busy
in the cycle after the grant.

A read entry rides on the winning read of another port at its bank when both
read the same word, the read competes and its written-before flag is clear. A read entry is not counted as blocked while an
older read of its word from another port waits in any slot of another
window. The younger entries of its port then neither compete nor ride, so a
port never takes a win and a ride, or two rides, in one cycle. The ride
therefore has no term from its own port's grant and no limit per port.

The earlier form of the rule is kept behind the constant ``EARLY_RIDE_RULE``
so that its runs can be repeated. It had no exception in the blocked term.
A read rode only when its port won at no bank, and only the oldest such read
of a port rode, in bank order (``ONE_RIDE_PER_PORT``). A ride then waits for
the grants of every bank and the rides at the banks before it, which is a
chain across the banks in hardware, and a read misses its ride whenever its
port wins elsewhere.

A request source in front of each window may offer any request in any cycle:
none, a read, a full write or a one-byte write, to either word. Each write
stores its port number plus one in every byte that it enables. Every other
field is left undefined while it is idle.

The three-port runs are reduced to fit the time limit. Writes go to word 0
only (``WRITE_WORDS`` 1), while reads go to both words. Every port has limit
never, and no data is kept. A trial of the three-port run with writes to both
words went past 300 s on two threads without finishing.

The model checks the following in every reachable state:

.. list-table::
   :header-rows: 1

   * - Check
     - Error text
   * - At most one grant per port per cycle, rides included
     - two grants to one port in one cycle
   * - No entry is granted while an older entry of its port for the same word
       is waiting, when one of the two is a write
     - same-port order broken on one word
   * - A ride never passes an older write to its word
     - rider passes an older write to its word
   * - Every read returns the last write to its word in grant order, with
       partial writes merged byte by byte
     - read returns a value other than the last write
   * - A write-back never meets a new request at the SRAM
     - write-back and a new request meet at the SRAM
   * - Every entry is granted within the bound below
     - entry waits past the bound

The words are placed in two ways. With one word in each bank, the compete
rule is exercised across banks. With both words in bank 0, a busy cycle and
an arbitration loss can come from a different word, and a read of one word
meets a winning read of the other. Both placements are run.

Message model
-------------

Ports send read, write and partial-write requests into one list of waiting
requests in age order, each with a tag (three tags per port). A bank may
grant any waiting request that the ordering rules allow, in any order, so
the model covers every arbiter that keeps those rules. A granted read puts a
data message for its tag into its port's return channel, and so does every
read that rides on it. A port takes its data messages in any order. A second
data message for one tag, or data for a tag that awaits none, is an error.
The model also checks that every tag that awaits data has its message in
flight and that a ride never passes an older write to its word. It holds no
data values and no clock, so the one-grant rule, the busy cycle and partial
merges are left to the pipeline model.

Results
-------

The state counts include the intermediate states in which the ports add
their new entries, one per port and cycle. Times are wall-clock seconds on two
threads, one thread for the runs that must fail. Every figure below is from
one ``make model`` run, which took 26 min 6 s with other jobs running on the
machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision
     - Settings
     - Result
     - States
     - Time (s)
   * - messages_base
     - base
     -
     - pass
     - 1,324,864
     - 33
   * - pipeline_base
     - base
     - all nine limit pairs, one word per bank
     - pass
     - 1,977,804
     - 26
   * - pipeline_base_shared_bank
     - base
     - all limit pairs, both words in bank 0
     - pass
     - 829,656
     - 9
   * - pipeline_base_data
     - base
     - limit never on both ports, data on word 0
     - pass
     - 10,313,825
     - 150
   * - pipeline_bound_limit_zero
     - base
     - bound 7, limit zero on both ports
     - pass
     - 2,405,838
     - 31
   * - pipeline_bound_limit_one
     - base
     - bound 7, limit one on both ports
     - pass
     - 3,520,290
     - 49
   * - pipeline_bound_limit_never
     - base
     - bound 7, limit never on both ports
     - pass
     - 2,328,402
     - 34
   * - messages_multicast
     - final
     -
     - pass
     - 2,565,664
     - 70
   * - pipeline_multicast
     - final
     - all limit pairs, one word per bank
     - pass
     - 2,658,786
     - 44
   * - pipeline_multicast_shared_bank
     - final
     - all limit pairs, both words in bank 0
     - pass
     - 1,417,104
     - 16
   * - pipeline_multicast_data
     - final
     - limit never on both ports, data on word 0
     - pass
     - 12,081,299
     - 221
   * - pipeline_multicast_bound_limit_never
     - final
     - bound 7, limit never on both ports
     - pass
     - 2,637,810
     - 45
   * - pipeline_multicast_three_ports
     - final
     - three ports, writes to word 0 only, one word per bank
     - pass
     - 3,517,672
     - 72
   * - pipeline_multicast_three_ports_shared_bank
     - final
     - three ports, writes to word 0 only, both words in bank 0
     - pass
     - 6,997,916
     - 117

Every check is also seen to fail once, with one rule of the design removed
from the model:

.. list-table::
   :header-rows: 1

   * - Run
     - Rule removed
     - Error found
     - States
     - Time (s)
   * - pipeline_without_compete_rule
     - younger entries compete freely
     - two grants to one port in one cycle
     - 11,807
     - 0
   * - pipeline_without_busy
     - no busy cycle after a partial write
     - write-back and a new request meet at the SRAM
     - 182,628
     - 2
   * - pipeline_without_merge
     - the write-back clears the bytes that the mask does not enable
     - read returns a value other than the last write
     - 13,407,883
     - 275
   * - pipeline_bound_short
     - bound set to 6
     - entry waits past the bound
     - 1,801,464
     - 40
   * - pipeline_without_written_before
     - no written-before flag
     - rider passes an older write to its word
     - 177,770
     - 2
   * - pipeline_without_same_cycle_flag
     - flag ignores entries that enter in the same cycle
     - rider passes an older write to its word
     - 185,639
     - 1
   * - pipeline_two_rides
     - a read behind an older read of its word counts as blocked
     - two grants to one port in one cycle
     - 193,130
     - 2
   * - pipeline_three_ports_two_rides
     - as pipeline_two_rides, three ports, writes to word 0 only
     - two grants to one port in one cycle
     - 205,448
     - 2
   * - pipeline_early_rule_two_rides
     - earlier rule without its one-ride limit
     - two grants to one port in one cycle
     - 193,130
     - 2
   * - messages_without_written_before
     - no written-before flag
     - rider passes an older write to its word
     - 1,574
     - 0
   * - messages_without_rider_pop
     - a ride does not pop its entry
     - second data message for one tag
     - 1,927
     - 0

pipeline_without_merge is the longest run, at 275 s here and 291 s in a
``make -j 3 model`` run beside two layout runs, which took 10 min 35 s in
all. The time-out of 900 s leaves room for a machine half as fast again.

Starvation bound
----------------

An entry that enters its window in cycle n is granted, or rides, no later
than cycle n + 7. The oldest entry of a port always competes, and a bank
grants its oldest competing entry, so in every cycle in which the entry waits
either an entry older than it is granted at the bank in question or that bank
is busy. A busy cycle follows a partial-write grant. At most
2 x 2 - 1 = 3 entries are older than the entry, each of them can take one
grant cycle and one busy cycle ahead of it, and one more busy cycle can be
left by a partial write granted just before it entered, which gives
2 x 3 + 1 = 7 lost cycles. The model confirms 7 as the exact bound: it holds
for limits zero, one and never, and with multicast for limit never, and a
bound of 6 fails with the sequence in the next section. The same argument
gives 2 x 9 + 1 = 19 cycles for the slice's ten window entries. The models do
not check that size.

Because every entry is granted within the bound, no state is a deadlock.
Rumur's own deadlock check is also on, but it cannot fire, because a port may
always leave its request source idle.

Rules the models fix
--------------------

The models needed the following rules, which the specification must state.

- A port adds at most one entry to its window per cycle. The entry may take
  the slot that a grant frees at the same edge, and it competes from the next
  cycle.
- The age-limit counter of a port counts the cycles in which the port's
  oldest entry waited without a grant, and it clears when another entry
  becomes the oldest. Younger entries may compete only while the counter is
  below the limit.
- A partial write reads the row at the end of stage B and writes the merged
  row at the end of stage M. The bank is busy for exactly the one cycle after
  the grant. There is no bypass: a read of that word granted two cycles after
  the partial write reads the merged row from the SRAM. A write with all mask
  bits set takes no busy cycle.
- A port takes at most one grant per cycle, a win or a ride. A read entry is
  not counted as blocked while an older read of its word from another port
  waits in any window, so its port's younger entries neither compete nor
  ride. A read rides if it competes and its written-before flag is clear,
  with no term from its port's grant.
- The written-before flag of a read is set when it enters its window if any
  window holds a write or partial write to the same word. This counts the
  port's own older entries and the entries that other ports with lower
  numbers add in the same cycle, since those are older. The flag stays set
  until the entry leaves, even after that write is granted, so such a read is
  served only by its own grant.
- A riding read leaves its window at the same edge as the winner, and its
  data reaches its port in the same cycle as the winner's data.

Counterexamples as testbench sequences
--------------------------------------

In these sequences port A has the lower port number and port B the higher
one. Word X is in bank 0 and word Y in bank 1. Cycle n is an arbitration
cycle (stage W), and an entry that enters in cycle n is written into its
window at the edge that starts cycle n, so it can compete in that cycle. The
expected outcome is the one that the rules give. Each sequence is a directed
test of the stated result.

**Two grants to one port.** Age limit never on port B.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Port A
     - Port B
     - Expected
   * - 0
     - read X enters
     - read X enters
     - A's read wins bank 0 by port order
   * - 1
     -
     - read Y enters
     - B's read X is granted. B's read Y does not compete, because B's read X
       is not blocked
   * - 2
     -
     -
     - B's read Y is granted

Port B never has two grants in one cycle, and its two words arrive in
consecutive cycles. With younger entries competing freely, both of B's reads
are granted in cycle 1.

**Read after a partial write.**

.. list-table::
   :header-rows: 1

   * - Cycle
     - Port B
     - Expected
   * - 0
     - partial write of X (byte 0) enters
     - granted, bank 0 busy in cycle 1
   * - 1
     - read X enters
     - not granted, because bank 0 is busy
   * - 2
     -
     - read X is granted and returns the merged word

Without the busy cycle, the read is granted in cycle 1 and meets the
write-back at the SRAM.

**Merge keeps the bytes that the mask does not enable.**

.. list-table::
   :header-rows: 1

   * - Cycle
     - Port B
     - Expected
   * - 0
     - full write of X enters
     - granted
   * - 1
     - partial write of X (byte 0, a different value) enters
     - granted, bank 0 busy in cycle 2
   * - 3
     - read X enters
     - granted, returns byte 0 of the partial write and the other bytes of
       the full write

**Ride past an older write (final revision).** This is found both with no
written-before flag and with a flag that ignores entries added in the same
cycle. The message model finds the same sequence without a clock: A reads X,
A writes X, B reads X, and the bank grants A's read first.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Port A
     - Port B
     - Expected
   * - 0
     -
     - partial write of X enters
     - granted, bank 0 busy in cycle 1
   * - 1
     - read X enters
     -
     - not granted, because bank 0 is busy
   * - 2
     - full write of X enters
     - read X enters
     - A's read X wins bank 0. B's read X has its written-before flag set by
       A's write, which is older by port order, so it does not ride
   * - 3
     -
     -
     - A's write is granted
   * - 4
     -
     -
     - B's read X is granted and returns A's write data

When the flag is missing, B's read rides in cycle 2 and returns the word
from before A's write.

**Two rides to one port (final revision).** Age limit never on port B.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Port A
     - Port B
     - Expected
   * - 0
     -
     - partial write of X enters
     - granted, bank 0 busy in cycle 1
   * - 1
     - read X enters
     - read X enters
     - nothing granted, because bank 0 is busy
   * - 2
     -
     - a second read X enters
     - A's read wins bank 0 and B's first read rides. B's second read does not
       compete, because B's first read is not counted as blocked while A's
       older read of X waits
   * - 3
     -
     -
     - B's second read is granted

When B's first read counts as blocked, B's second read competes and both
ride in cycle 2. The three-port run without the exception reports the same
sequence, with ports 1 and 2 in place of ports A and B.

**Rides at two banks (final revision, three ports).** Age limit never on
every port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Port 0
     - Port 1
     - Port 2
     - Expected
   * - 0
     - partial write of X enters
     -
     -
     - granted, bank 0 busy in cycle 1
   * - 1
     - read X enters
     - read X enters
     - read X enters
     - nothing granted, because bank 0 is busy
   * - 2
     - read Y enters
     - read Y enters
     - read Y enters
     - port 0's read X wins bank 0, and the reads X of ports 1 and 2 ride. No
       read Y competes
   * - 3
     -
     -
     -
     - port 0's read Y wins bank 1, and the reads Y of ports 1 and 2 ride

When a read behind an older read of its word counts as blocked, the reads Y
of ports 1 and 2 compete in cycle 2. Port 1's read Y wins bank 1 and its
read X rides on port 0's, and both reads of port 2 ride, so two words reach
the return registers of ports 1 and 2 in one cycle. The earlier rule keeps
port 1 to its win and port 2 to one ride there, and port 1's read X, which
misses its ride, is granted on its own in cycle 3.

**Longest wait.** Age limit never on both ports.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Port A
     - Port B
     - Expected
   * - 0
     - read X enters
     - partial write of X enters
     - A's read is granted
   * - 1
     - partial write of X enters
     - partial write of X enters
     - B's first partial write is granted
   * - 2
     - partial write of X enters
     - read X enters
     - bank 0 busy
   * - 3
     -
     -
     - A's first partial write is granted
   * - 5
     -
     -
     - B's second partial write is granted
   * - 7
     -
     -
     - A's second partial write is granted
   * - 9
     -
     -
     - B's read X is granted

Cycles 4, 6 and 8 are busy cycles. B's read waits seven cycles, which is the
bound.

What the models leave out
-------------------------

- Stages X and P, which only delay the data, and the read latency.
- The walker, the pending-request queue with its two-entry head and the
  write-data buffer. The request source can offer any request in any cycle,
  which covers every timing of the queue head.
- The AXI4 slave, its burst engine, reorder buffer and write responses.
- Configuration writes that change an age limit during traffic, and reset.
- Writes with an empty byte mask.
- More than three ports, more than two banks or words, and window depths 1
  and 3.
- Three ports with writes to word 1, with data, with limits zero and one, or
  with the bound.
- Data on word 1. Its requests take part in arbitration, busy cycles and the
  collision check, but their values are not checked.
- Data runs with limits zero and one. An early form of the model, with data
  on both words and free write values over all nine limit pairs, ran past
  five minutes, so the data runs use limit never on both ports, which gives
  the most competing entries.
- Bound runs with different limits on the two ports, and the bound with
  multicast for limits zero and one.
- Two writes by one port to one byte carry the same value, so their order is
  covered by the same-port order check rather than by the data check.
- Two reads of one word from one port are treated as unordered. The models do
  not check whether the final revision returns them in request order.
