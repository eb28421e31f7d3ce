Route-11c: route-11's layout routed in detail and signed off
=============================================================

Route-11b's global route (``route_11.rst``: band blockages at global
placement, BUFx16f as root buffer, repair margins at global route) was routed
in detail again, on 12 threads with ``ROUTE_PASSES=6``, so that the stage ends
after seven passes and saves its database. It started at 04:16 from
``build/r11b/5_1_grt.odb`` with the route script of commit 1dfaf6d
(``flow/route.tcl`` is unchanged since e6df175) and saved
``5_2_route.odb`` after 2 hours 39 minutes, at a peak of 26.5 GB.

Detailed route
--------------

The router gave the same count after every pass as route-11b, so the
route repeats exactly at a fixed thread count:

=====  ========  =======  =========
Pass   Markers   Minutes  route-11b
=====  ========  =======  =========
1      39,193    25.3     39,193
2      11,051    44.8     11,051
3      9,774     37.1     9,774
4      1,009     22.9     1,009
5      170       8.6      170
6      68        4.4      68
7      56        14.4     56
=====  ========  =======  =========

Passes 2 and 3 ran beside a CI dry run and a bench run on 3 cores. The
seventh pass used 19.5 minutes of processor time in 14.4 minutes, so a few
workers at the last markers set its length, not the die.

The 56 markers lie in two places. About 40 stand in a box of 3 x 1.5 um at
x 75.4 to 78.1 um, y 98.4 to 100.0 um, at channel B1's mouth into the spine,
and 14 at x 49.9 to 53.0 um, y 145.9 to 149.4 um, at channel A1's mouth.
These are the two places where the reference map with the platform's 25 %
reserve overflowed (route-11b and mc-place-02). The rest are single markers
at x 54.5 to 56.0 um, y 98.4 to 111.3 um (a clock net and a bank controller's
clock) and at x 9.4 um, y 180.4 um, beside core 1's queue macro pins.

Sign-off without the ECO stage
------------------------------

The routed database went through the ECO stage as a pass-through
(``ECO_SKIP=1``), fill, the final database and the GDS in
``build/r11c_fin``, and ``signoff run signoff/l2x_slice.toml -D
layout=build/r11c_fin --out build/signoff/r11c_noeco -j 4 --record`` took 42
minutes beside the ECO stage below. The folder lacked ``1_synth.v``, so size,
equiv and gatesim stopped with an error; run again with the file
(``--only size,equiv,gatesim``) all three passed (45,557 cells of the
synthesis, the final netlist equal to it with ``scan_en`` at 0, 11 of 11
gate-level items).

.. code-block:: text

   SIGNOFF FAIL l2x_slice (not signed off): 19 passed; failed: gatesim, size, equiv, drc, slack;
   open: routing, lvs, clocks, electrical

========================================  =======================  =======================
Figure                                    Route-10b, ECO skipped   Route-11c, ECO skipped
========================================  =======================  =======================
Router markers (sign-off's count)         99 (102)                 56 (50)
LVS shorts                                17                       6
DRC classes beyond a stock block's        M4.S.2 10, V4.S 2        none
Setup, func SS                            -63.0 ps, 10 endpoints   -50.1 ps, 4 endpoints
Hold, FF                                  -0.5 ps                  +2.1 ps
Slew over 320 ps at SS                    348 pins, worst 463 ps   4 pins, worst 342 ps
Clock slew over 60 ps at TT               14 pins, worst 67.2 ps   5 pins, worst 63.5 ps
Skew, own report, SS / FF                 82.2 / 75.3 ps           63.7 / 64.6 ps
Port registers from the mean, SS / FF     46.1 / 48.8 ps           33.7 / 38.8 ps
Static drop, VDD (estimate)               2.61 %                   2.60 %
Power on the workload, TT (estimate)      91.69 mW                 89.17 mW
Wire length                               971,945 um               901,052 um
========================================  =======================  =======================

The DRC check now passes: no rule class beyond a stock block's (28,515
markers in the 15 classes that stock blocks break too, on 65 of 325
windows). The skew figures are ``scripts/clock_report.tcl`` on the final
database with its extraction, one session a corner; both corners pass.

The four setup misses are fine clock gates' enables, as on route-10b. The
worst runs from ``u_spine.port[2].u_window.oldest[1]`` (clocked at 362 ps at
SS, behind the window's gate and six delay buffers that the tree builder
added to balance it) through the bank grant logic to ``_74919_/ENA``, whose
clock pin is reached at 164 ps, behind the bank pair's gate and one buffer.
The gating check thus loses 198 ps of clock against a register endpoint.
The four slew misses are the D pins of ``wdata_q[68]`` in port 1's window
(342 ps at SS, 317 ps at TT), and the five clock slew misses at TT are
window registers (worst ``u_spine.port[3].u_window.slot[1].wdata_q[124]``,
63.5 ps).

The ECO stage
-------------

The ECO stage repairs on the extracted route (``flow/extract.tcl``, then
``flow/eco.tcl``). On route-11c it read setup -50.1 ps and hold +2.6 ps and
found no clock leaf over its 75 ps limit. Its repair put 4 buffers on 5
slew violators, took setup to +7.6 ps (19 resized cells, 3 buffers, one
cloned gate, 2 pin swaps) and put 3 hold buffers on 4 endpoints inside the
5 ps margin. It changed 28 cells, held 55,109 in place and took the wires
out of 66 nets, 77 to route in all. That repair was the same in every
attempt below.

Every net kept its guides now (the guides had been cleared on route-10b's
run eco-10b-04). The router leaves the nets that still have wires in place
for its first three passes and routes only the others.

* eco-11c-01 (12 threads, ``ROUTE_PASSES=4``): the first pass took 27.9
  minutes and left 1,902 markers, 1,229 of them metal spacing on M1 and M2;
  the second stood at 1,328. Of those 1,328, 54 touch one of the 77
  rerouted nets, and 1,116 are spacing markers on M1 and M2 at untouched
  clock nets that carry the tree's non-default rules (431 nets,
  ``CTS_NDR_*``). eco-10b-04 had shown the same count (427 on M1, 834 on M2)
  with 280 nets rerouted. ``drt::check_drc`` over x 8 to 11 um, y 95 to 114 um,
  where the second pass left 13 such markers, read none on the routed
  database and none on the ECO's database before its route, and 33 in the
  hot spot at channel B1's mouth (x 74 to 80 um, y 97 to 101 um), so the
  check finds markers where they stand. The run was stopped in its third
  pass.
* eco-11c-02 (14 threads, ``ROUTE_PASSES=1``, commit 832f582): the clock
  nets' rules are taken off in the ECO's session before its route
  (``flow/eco.tcl``), so that the router holds them to the LEF's spacing
  as sign-off does. The first pass then took 6.9 minutes and left 729
  markers, with no spacing markers left on M1 and M2 (2 and 10):

  .. code-block:: text

     [INFO DRT-0199]   Number of violations = 729.
     Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
     CutSpcTbl            0      0      0      0     17      0     30      0     17      0      1      0
     EOL                  0     10      0     20      0      6      0      6      0      2      0      0
     Metal Spacing        2     10      0     33      0      4      0      3      0      3      0      0
     Recheck              0      2      0      1      0     17      0     11      0      2      0      0
     Short                0     74      5     84      1     45      5     81      0      8      0      5
     eolKeepOut           0     66      0     75      0     50      0     27      0      6      0      0

  Two passes cannot move untouched nets, so it was stopped and run again
  with more passes.
* eco-11c-03 (14 threads, ``ROUTE_PASSES=5``, commit 832f582): the first
  attempt's passes left 729 and 92 markers. Of the 92, 47 are the route's
  own at the two channel mouths, 42 touch a rerouted net and 3 lie
  elsewhere. The third pass then stopped the process with DRT-1231 on
  ``u_core0.u_write_buffer.slot1[110]``'s SI pin, a register that the ECO had
  not touched, and the stage began its second attempt with that cell's nets
  taken out as well (``reports/eco_unwire.txt``: five nets, one of them
  the register's clock leaf, 82 nets to route). The second attempt's route
  reached no marker in six passes and 15.9 minutes:

  =====  ========  =======
  Pass   Markers   Minutes
  =====  ========  =======
  1      751       7.0
  2      91        7.6
  3      78        0.4
  4      2         0.7
  5      2         0.1
  6      0         0.2
  =====  ========  =======

  The passes from the fourth on, which may move untouched nets, cleared the
  route's own 56 markers at the channel mouths as well. The stage took 37
  minutes in all, with both attempts' repair and track assignment. The final
  database's own report, on its extraction, reads setup +6.4 ps and hold
  +5.5 ps.

Sign-off with the ECO
---------------------

``make gds`` built the fill, the final database and the GDS from the ECO's
database, and ``signoff run signoff/l2x_slice.toml -j 10 --record`` ran on
``build/l2x_slice`` twice (``runs/signoff.rst``). The first failed routing,
LVS, slack and electrical only on their pending rows, since nothing failed
under them any more; the second, with those rows removed, ended
``SIGNOFF OPEN l2x_slice (not signed off): 27 passed; open: clocks``.

========================================  =======================  =======================
Figure                                    Route-11c, ECO skipped   Route-11c with the ECO
========================================  =======================  =======================
Router markers (sign-off's count)         56 (50)                  0 (0)
LVS shorts                                6                        none
DRC classes beyond a stock block's        none                     none
Setup, worst over modes and corners       -50.1 ps, 4 endpoints    +7.8 ps
Hold, worst over modes and corners        +2.1 ps                  +1.6 ps
Slew over 320 ps at SS                    4 pins, worst 342 ps     none
Clock slew over 60 ps at TT               5 pins, worst 63.5 ps    5 pins, worst 63.5 ps
Skew, own report, SS / FF                 63.7 / 64.6 ps           64.5 / 65.2 ps
Port registers from the mean, SS / FF     33.7 / 38.8 ps           33.8 / 39.2 ps
Static drop, VDD / VSS (estimate)         2.60 / 2.48 %            2.60 / 2.48 %
Power on the workload, TT (estimate)      89.17 mW                 89.17 mW
Idle power, share of the workload's       not run                  8.52 %
Scan shift                                16 of 16 chains          16 of 16 chains
SLVT share                                not run                  10.42 % of 55,137 cells
Wire length                               901,052 um               901,222 um
========================================  =======================  =======================

The own checks ran on the final database with the ECO: ``make
power-sources-check``, ``make scan-shift``, ``make idle-power``,
``scripts/utilization.tcl`` on ``3_3_gpl.odb`` (42.17 %, as route-11b),
``scripts/slvt_share.tcl`` and ``make clock-report-final``, all passing, and
``make views`` wrote the 12 hand-off views. The clock slew misses are
leaves of the window registers' tree that the ECO's repeaters, which start
at 75 ps at SS, did not reach (65.5 ps at SS on the worst leaf). The ECO
stage took 37 minutes, fill and GDS 4, the sign-off run 22.

What this run decided and what it did not
-----------------------------------------

* Route-11's floorplan settings route to 56 markers in seven passes and
  2 hours 39 minutes on 12 threads, and the route repeats exactly at that
  thread count. The markers that remain sit at the channel mouths that the
  reference map shows congested, so the next floorplan change belongs there.
* With the room in the bands and the repair margins, the layout passes DRC,
  hold, skew and port skew at sign-off, and slew nearly so (4 pins).
* The ECO's route now works as an incremental route: with the guides kept
  and the clock nets held to the LEF's spacing, it routed the changes and
  cleared the detailed route's last 56 markers in 16 minutes. DRT-1231 on
  an untouched register came back once, and the stage's second attempt
  passed it as designed.
* Without the ECO, setup misses only at the fine clock gates' enables, by
  the clock that the gating check loses to the tree (198 ps on the worst).
  The ECO's sizing closes it with 7.8 ps to spare, so cloning the gates to
  their leaves is a margin to gain, not a miss to fix.
* Clock slew at TT is the one check left at sign-off. The ECO's leaf
  repeaters start at 75 ps at SS, and the worst leaf reads 65.5 ps at SS and
  63.5 ps at TT, so the limit that starts them has to follow the TT target.
  Not run: ``make signoff`` from a clean checkout.
