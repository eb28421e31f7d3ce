Runs
====

Every flow and sign-off run of both revisions that decided something.
Slack is at the slow corner (SS, 0.63 V, 100 C) with 35 ps of setup
uncertainty and 5 % OCV. Cells are counted on the scan netlist at global
placement, without taps, fill and decap. A dash means the stage was not
reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Std-cell area (um2)
     - Record
   * - synth-depths
     - 2ef331b
     - Synthesis at depths 1, 2, 3
     - \-
     - \-
     - \-
     - \-
     - \-
     - 36,418 / 41,906 / 50,061 (synthesis)
     - 5,046 / 5,962 / 7,059
     - `synth_depths.rst`
   * - place-01
     - c52e4c0
     - Repair at placement, trial global route
     - +76.7 (ideal clock)
     - 0
     - not repaired
     - 36 (trial, M2 to M7)
     - \-
     - 44,880
     - 7,346
     - `place_01.rst`
   * - cts-01
     - f4cfd28
     - Clock tree, hold repair stopped (RSZ-0060)
     - -0.6
     - \-
     - -75.9
     - \-
     - \-
     - \-
     - \-
     - `cts_01.rst`
   * - cts-02
     - 52447f1
     - Clock tree and repair at both corners
     - +13.9
     - 0
     - +8.5
     - \-
     - \-
     - 44,880
     - \-
     - `cts_02.rst`
   * - grt-01
     - the commit that adds `grt_01.rst`
     - Global route and repair
     - +11.3
     - 0
     - +10.0
     - 0
     - \-
     - 44,880
     - \-
     - `grt_01.rst`
   * - route-01
     - the commit that adds `grt_01.rst`
     - Detailed route from 5_1_grt.odb, first pass 60 % done after 31 minutes (24,507 markers so far, left to the later passes) when this session ended; not finished
     - \-
     - \-
     - \-
     - 0
     - not yet
     - 44,880
     - \-
     - this row
   * - full-01
     - 3154752
     - Frozen outline: placement, clock tree, global route and repair; detailed route stopped in its second pass
     - +10.0 (global route)
     - 0
     - +2.9 (global route)
     - 0
     - 47,639 after the first pass
     - 44,675
     - 7,329
     - `full_01.rst`
   * - route-02
     - d940fa3
     - Detailed route from full-01's global route on 12 threads, first pass done (54 minutes); stopped in the second pass, which -droute_end_iter 1 did not prevent
     - \-
     - \-
     - \-
     - 0
     - 47,639 after the first pass
     - 44,675
     - \-
     - `route_02.rst`
   * - route-03
     - the commit that adds `route_03.rst`
     - One detailed pass from full-01's global route (12 threads, 54 minutes), fill, GDS, views, sign-off checks in three groups
     - -46.9 (extracted)
     - -139.1
     - -0.8 (extracted)
     - 0
     - 39,870 router markers, 7,868 shorts (signoff routing)
     - 44,675
     - 8,808 (final, with tree and repair)
     - `route_03.rst`
   * - route-04
     - the commit that adds `route_04.rst`
     - Cell padding of one site each side, clock leaf sizing; global route with full-01's reserve overflowed (103 edges, south band under the east pair); stopped in repair at global route
     - -112.2 (global route, before repair)
     - -1,841.1
     - -65.2
     - 103
     - \-
     - 44,881
     - \-
     - `route_04.rst`
   * - route-05
     - the commit that adds `route_04.rst`
     - As route-04, with the routability mode and 55 % / 40 % / 10 % reserve on M2 / M3 / M4 to M7; stopped during global route
     - \-
     - \-
     - \-
     - \-
     - \-
     - not counted
     - \-
     - `route_04.rst`
   * - route-07
     - the commit that adds `route_04.rst`
     - As route-05 with no reserve on M4 to M7 and 45 % / 30 % on M2 / M3: overflow 5 after repair, 4 after a full second route; no detailed route
     - +9.6 (global route)
     - 0
     - +9.2
     - 4
     - \-
     - not counted
     - \-
     - `route_04.rst`
   * - route-06
     - the commit that adds `route_06.rst`
     - route-04's placement and tree, no reserve on M4 to M7: overflow 58 after repair, 0 after a full second route; detailed route stopped in its second pass
     - +11.3 (global route)
     - 0
     - +2.9 (global route)
     - 0
     - 50,264 after the first pass
     - 44,881
     - \-
     - `route_06.rst`
   * - route-08
     - the commit that adds `route_06.rst`
     - One detailed pass from route-06's global route (14 threads, 32 minutes), ECO skipped, fill, GDS, views, one whole sign-off run recorded, own checks
     - -27.4 (extracted)
     - -68.9
     - -5.9 (extracted)
     - 0
     - 41,403 router markers, 10,292 shorts (signoff routing)
     - 44,881
     - 8,754 (final, with tree and repair)
     - `route_06.rst`, `signoff.rst`
   * - route-09
     - the commit that adds `route_09.rst`
     - Layout trial: M5 and M6 straps at 10.8 um, 40 % of M2 kept at global route; first detailed pass only
     - +10.0 (global route)
     - 0
     - +9.3 (global route)
     - 0
     - 42,439 after the first pass
     - 44,881
     - \-
     - `route_09.rst`
   * - spine-01
     - the commit that adds ``spine_01.rst``
     - Study of route-08's first-pass markers by region, master and net class, and of the spine's cut capacity; no run
     - \-
     - \-
     - \-
     - \-
     - 41,562 of 50,264 (report cap)
     - 44,881
     - \-
     - `spine_01.rst`
   * - route-09 (passes)
     - the commit that adds the later passes to ``route_09.rst``
     - route-09's global route routed again in full on 8 threads; stopped at the start of the third pass
     - \-
     - \-
     - \-
     - 0
     - 42,424 after the first pass, 12,563 after the second
     - 44,881
     - \-
     - `route_09.rst`
   * - cts-03
     - the commit that adds ``cts_03.rst``
     - Clock-tree trials on route-08's placement: SLVT tree, split far leaves, shared gate delays, 70 ps input-leaf window
     - +12.4 (after the tree)
     - 0
     - +10.0 (after the tree)
     - \-
     - \-
     - 44,881
     - \-
     - `cts_03.rst`
   * - grt-ref
     - the commit that adds ``route_10.rst``
     - Global route with the platform's 25 % on every layer: on route-08's tree, stopped after 2 hours 15 minutes; on route-10b's, five rounds with the clock rules off
     - \-
     - \-
     - \-
     - 744 (route-10b)
     - \-
     - 44,881
     - \-
     - `route_10.rst`
   * - route-10a
     - the commit that adds ``route_10.rst``
     - Straps at 10.8 um, crossbar padding, old clock stage; global route with 30 % of M2 kept
     - +10.1 (global route)
     - 0
     - +9.2 (global route)
     - 0
     - \-
     - 44,881
     - 8,729 (after the tree)
     - `route_10.rst`
   * - route-10b
     - the commit that adds ``route_10.rst``
     - As route-10a with the clock stage of cts-03 and 40 % of M2 kept; detailed route to its pass bound on 12 threads (2 hours 26 minutes), ECO skipped, fill, GDS, whole sign-off run
     - +10.9 (global route)
     - 0
     - +5.6 (global route)
     - 0
     - 40,856 after the first pass, 99 after the ninth and last (pass bound)
     - 44,881
     - 8,582 (after the tree)
     - `route_10.rst`
   * - mc-place-01
     - the commit that adds ``mc_place_01.rst``
     - Final revision's netlist in the base's outline and pins, to global route
     - +18.4 (global route)
     - 0
     - +8.9 (global route)
     - 0
     - \-
     - 44,507
     - 7,350 (global placement)
     - `mc_place_01.rst`
   * - route-11a
     - the commit that adds ``route_11.rst``
     - Route-10's scan database with partial blockages over the core bands during global placement (60 % left to cells), BUFx24 as the tree's root buffer, to global route; reference map with 25 % on every layer
     - +11.9 (global route)
     - 0
     - +3.8 (global route)
     - 0 (reference map: 179)
     - \-
     - 44,609
     - 8,566 (after the tree)
     - `route_11.rst`
   * - route-11b
     - the commit that adds ``route_11.rst``
     - As route-11a with BUFx16f as root buffer, repair at global route with 35 % slew and 20 % capacitance margin; detailed route on 12 threads stopped in its eighth pass for lack of time, nothing saved
     - +12.9 (global route)
     - 0
     - +8.1 (global route)
     - 0 (reference map: 300)
     - 39,193 after the first pass, 56 after the seventh
     - 44,609
     - 8,399 (after the tree)
     - `route_11.rst`
   * - eco-10b-01, -02
     - 30b24b3, the commit that adds ``route_11.rst``
     - ECO stage on route-10b's routed database, extraction in the ECO's session; both stopped in the route's first pass at 1.58 million markers
     - +5.9 (repair's estimate)
     - \-
     - +5.1 (repair's estimate)
     - \-
     - 1,579,250 and 1,579,524 at 30 % of the first pass
     - 44,881
     - \-
     - `route_11.rst`
   * - eco-10b-03
     - the commit that adds ``flow/extract.tcl``
     - As eco-10b-02 with the extraction in a session of its own, stopped before the route (``ECO_NO_ROUTE=1``); 2 markers in the 15 x 20 um check box, as on the routed database
     - \-
     - \-
     - \-
     - \-
     - 2 in the box (``drt::check_drc``)
     - 44,881
     - \-
     - `route_11.rst`
   * - eco-10b-04
     - c783a10
     - The whole ECO stage on route-10b: extraction in its own session, repair, route with a bound of five passes; DRT-1231 on an untouched register's SE pin in the first attempt, passed in the second; stopped in the route's second pass for lack of time, nothing saved
     - +5.9 (repair's estimate)
     - \-
     - +5.1 (repair's estimate)
     - \-
     - 5,117 after the first pass, 1,580 after the second (the routed database: 99)
     - 44,881
     - \-
     - `route_11.rst`
   * - mc-place-02
     - the commit that adds ``mc_place_02.rst``
     - Final revision's netlist in route-11's floorplan settings, to global route; reference map
     - +14.7 (global route)
     - 0
     - +8.4 (global route)
     - 0 (reference map: 196)
     - \-
     - 44,112
     - 7,207 (global placement)
     - `mc_place_02.rst`
   * - route-11c
     - 1dfaf6d (route), 040d9a0 (sign-off)
     - Route-11b's global route routed in detail on 12 threads, bound of seven passes, saved; ECO skipped, fill, GDS and the whole sign-off (``SIGNOFF FAIL``, 19 passed)
     - -50.1 (extracted)
     - -112.2
     - +2.1 (FF, extracted)
     - 0 (reference map: 300)
     - 56 router markers, 50 in sign-off's count; DRC clean, 6 LVS shorts
     - 44,609
     - 8,525 (final)
     - `route_11c.rst`
   * - eco-11c-01
     - 223f163
     - ECO stage on route-11c with every net's guides kept, 12 threads, bound of five passes; 1,116 spacing markers at untouched clock nets' pins; stopped in the third pass
     - +7.6 (repair's estimate)
     - \-
     - +5.4 (repair's estimate)
     - \-
     - 1,902 after the first pass, 1,328 after the second
     - 44,609
     - \-
     - `route_11c.rst`
   * - eco-11c-02
     - 832f582
     - As eco-11c-01 with the clock nets' non-default rules taken off for the route, 14 threads, bound of two passes; stopped in the second pass to run with more passes
     - +7.6 (repair's estimate)
     - \-
     - +5.4 (repair's estimate)
     - \-
     - 729 after the first pass (6.9 minutes)
     - 44,609
     - \-
     - `route_11c.rst`
   * - eco-11c-03
     - 832f582
     - As eco-11c-02 with a bound of six passes; the first attempt stopped in the third pass with DRT-1231 on an untouched register's SI pin, the second routed to no marker in six passes (15.9 minutes); fill, GDS and the whole sign-off (``SIGNOFF OPEN``, 27 passed, clock slew at TT open)
     - +7.8 (sign-off)
     - 0
     - +1.6 (sign-off, FF)
     - \-
     - 0 router markers (first attempt: 729, 92; second: 751, 91, 78, 2, 2, 0); DRC and LVS clean
     - 44,609
     - 8,526 (final)
     - `route_11c.rst`
   * - mc-route-01
     - working tree before 1838c8b
     - Final revision laid out by make to global route (42,994 cells, 42.24 %); reference map; detailed route cut off in its first pass by a machine stop, nothing kept
     - +9.3 (global route)
     - 0
     - +9.8 (global route)
     - 0 (reference map: 192)
     - 10,897 at 30 % of the first pass
     - 42,994
     - 7,219 (global placement)
     - `mc_route_01.rst`
   * - mc-route-02
     - 1838c8b
     - As mc-route-01 from an empty build folder, to global route; every figure repeated; detailed route on 12 threads stopped in its third pass for the session's end
     - +9.3 (global route)
     - 0
     - +9.8 (global route)
     - 0 (reference map: 192)
     - 38,146 after the first pass, 11,114 after the second
     - 42,994
     - 7,219 (global placement)
     - `mc_route_02.rst`
   * - clean-01
     - 1838c8b
     - ``make signoff-base`` from an empty build folder: every stage, route on 12 threads in seven passes (39,143 ... 21 markers, 2 h 31 min), ECO (3 clock repeaters, 21 cells; DRT-1231 once, second attempt to no marker), fill, GDS, views, the whole sign-off (``SIGNOFF PASS``, 28 passed) and every own check
     - +15.3 (sign-off)
     - 0
     - +1.3 (sign-off, FF)
     - 0 (committed reserve)
     - 0 router markers after the ECO; DRC and LVS clean
     - 44,609
     - 8,527 (final)
     - `clean_01.rst`
   * - mc-route-03
     - 1bf6884
     - ``make mc-signoff`` from mc-route-02's saved global route: route on 12 threads in seven passes (38,146 ... 12 markers, 2 h 08 min), ECO (29 cells, first attempt to no marker), fill, GDS, views, the whole sign-off (``SIGNOFF PASS``, 29 passed, [frozen] included) and every own check, LEF comparison with the base included
     - +5.4 (sign-off)
     - 0
     - +1.4 (sign-off, FF)
     - 0 (committed reserve)
     - 0 router markers after the ECO; DRC and LVS clean
     - 42,994
     - 8,507 (final)
     - `mc_route_03.rst`
   * - front-02
     - 3823cbf
     - Both revisions from an empty build folder to global route, the final revision on 3 threads beside the base on 8; each repeats its earlier run (clean-01, mc-route-02) to the last figure; the clock report's new trace finds the tree builder's long-wire repeater in each
     - +12.9 (base), +9.3 (final), global route
     - 0
     - +8.1 (base), +9.8 (final), global route
     - 0 (committed reserve)
     - \-
     - 44,609 and 42,994
     - \-
     - `clock_path_01.rst`
   * - route-probe-01 P1
     - 3823cbf flow, probe of ff6f34f
     - Base global route of front-02 routed in a scratch folder on 12 threads, first pass only (43.0 min beside other jobs), memory sampled: peak 23.2 GB, 16.6 GB of it in the threads' malloc arenas
     - \-
     - \-
     - \-
     - 0 (committed reserve)
     - 39,193 after the first pass (route-11c: 39,193)
     - 44,609
     - \-
     - `route_probe_01.rst`
   * - route-probe-01 P2
     - 3823cbf flow, probe of ff6f34f
     - As P1 from a global route with 10 % of M4 to M7 kept back (``GRT_ADJUSTMENTS``), first pass only (39.4 min), peak 23.0 GB
     - +17.8 (global route)
     - 0
     - +9.0 (global route)
     - 0 (10 % reserve on M4 to M7)
     - 33,284 after the first pass
     - 44,609
     - \-
     - `route_probe_01.rst`
   * - route-probe-01 P3
     - 3823cbf flow, probe of ff6f34f
     - As P1 on 3 threads, stopped by hand after the first of the pass's four groups of windows: 14.2 GB there against P1's 16.0 GB, and the same 11,402 markers
     - \-
     - \-
     - \-
     - 0 (committed reserve)
     - 11,402 after the first group
     - 44,609
     - \-
     - `route_probe_01.rst`
   * - route-probe-01 P5
     - 19c56d6
     - As P1 routed pass by pass (``ROUTE_SCHEDULE=drc``): the router's first pass (39,193 markers, the same count after each group as P1), then a pass at the markers only, 76.9 min to 18,133 markers (clean-01's own second pass: 46.4 min to 11,053); stopped, setting not used; peak 26.4 GB
     - \-
     - \-
     - \-
     - 0 (committed reserve)
     - 18,133 after the second pass
     - 44,609
     - \-
     - `route_probe_01.rst`
   * - route-probe-02 A4
     - 380edc6
     - As P2 with ``GLIBC_TUNABLES=glibc.malloc.arena_max=4``, first pass only (49.3 min beside three global routes): peak 22.4 GB against P2's 23.0 GB, the arenas' share moved to the heap; setting not used
     - +17.8 (global route)
     - 0
     - +9.0 (global route)
     - 0 (10 % reserve on M4 to M7)
     - 33,284 after the first pass (P2: 33,284)
     - 44,609
     - \-
     - `route_probe_02.rst`
   * - route-probe-02 T1
     - 380edc6
     - Base global route with its repair on one thread, reserve 40 % M2, 25 % M3, 10 % M4 to M7
     - -16.4 (global route)
     - -16.4
     - +10.0 (global route)
     - 0
     - \-
     - 44,609
     - \-
     - `route_probe_02.rst`
   * - route-probe-02 T2
     - 380edc6
     - As T1 with 45 % M2, 20 % M3, 15 % M4 to M7: 9 extra rounds to clear overflow, 361 hold endpoints left by repair
     - -130.5 (global route)
     - -391.6
     - -249.6 (global route)
     - 0
     - \-
     - 44,609
     - \-
     - `route_probe_02.rst`
   * - route-probe-02 T3
     - 380edc6
     - As T1 with 40 % M2, 15 % M3, 20 % M4 to M7: 10 extra rounds, 5 % more wire than P2
     - +11.3 (global route)
     - 0
     - +7.6 (global route)
     - 0
     - \-
     - 44,609
     - \-
     - `route_probe_02.rst`
   * - route-probe-02 M20
     - 380edc6
     - Final revision's clock stage and global route (``make mc-grt``, 3 threads) with 20 % on M4 to M7: 23 extra rounds, -738.9 / -363.1 ps before repair; stopped in hold repair at -345.8 ps
     - -738.9 (before repair)
     - -9,573.0
     - -363.1 (before repair)
     - 0
     - \-
     - 42,994
     - \-
     - `route_probe_02.rst`
   * - route-probe-02 M10
     - 380edc6
     - Final revision's global route on one thread with 10 % on M4 to M7: 10 extra rounds, -350.0 / -159.5 ps before repair; hold repair at -145.8 ps from its 420th to 430th round, stopped
     - -350.0 (before repair)
     - -2,878.0
     - -145.8 (hold repair, stopped)
     - 0
     - \-
     - 42,994
     - \-
     - `route_probe_02.rst`
   * - route-probe-02 R20
     - 380edc6 flow, T3's global route
     - ``make route`` on T3's global route (20 % on M4 to M7), 12 threads, seven passes (36,613 / 10,693 / 9,341 / 598 / 102 / 21 / 2 markers) in 3 h 24 min at a peak of 26.6 GB, beside other jobs; then ``make eco``: first attempt routed without DRT-1231 in 28.3 min at a peak of 30.7 GB, 1 marker left (M2 spacing at a memory of bank 5, pair 2); taken no further
     - -36.2 (extracted route, before the ECO's repair)
     - -87.9
     - +0.3 (extracted route)
     - 0 (20 % reserve on M4 to M7)
     - 2 after the route, 1 after the ECO
     - 44,609
     - \-
     - `route_probe_02.rst`
   * - route-12
     - ec484d7
     - Base revision from an empty build folder, ``make route`` with ``ROUTE_SCHEDULE=skip3`` (router's rows 0, 1, 3 to 7), 12 threads: 39,193 / 11,051 / 1,030 / 168 / 75 / 22 / 1 markers in 3 h 02 min at a peak of 26.6 GB on a machine 1.4 times slower than clean-01's; then ``make eco``: setup -42.1 ps on the extracted route, 20 cells changed, first attempt routed without DRT-1231 to 0 markers in 23.0 min at a peak of 28.2 GB; in the next session fill, GDS, views, the whole sign-off run (``SIGNOFF PASS``, 28 passed, 72.5 min at ``-j 3``) and the own checks: 11 of 12 passed, ``make clock-report-final`` failed with 87.4 ps of skew at SS (limit 80), the ECO's three leaf repeaters behind a clock-stage delay buffer
     - +3.1 (sign-off, func SS)
     - 0
     - +1.2 (sign-off, FF)
     - 0
     - 0 (sign-off routing)
     - 44,609
     - 8,526.6 (final, with tree and repair)
     - `route_12.rst`
   * - route-probe-03
     - e5636a3
     - Base global route of route-12, first pass with the router's window at 14 gcells in place of 7 (``ROUTE_WINDOW_SIZES=14``), 2 threads, stopped after its first group: 8.1 GB at the group's end against 14.2 GB at size 7 (route-probe-01 P3), 9,195 markers against 11,402, twice the processor time; setting not used
     - +12.9 (global route)
     - 0
     - +8.1 (global route)
     - 0
     - 9,195 at 30 % of the first pass
     - 44,609
     - \-
     - `route_probe_03.rst`
   * - eco-12b
     - e5636a3
     - Route-12's routed base again through the ECO stage with the repeated leaf's delay buffer taken out (first attempt, 0 markers, 32.9 min, 26.0 GB), fill, GDS, views, the whole sign-off run by hand (``SIGNOFF PASS``, 29 passed, 41 min at ``-j 5``); own checks: every one passed, skew 64.9 ps SS and 63.9 ps FF (route-12: 87.4 ps SS), every self-test failed on its planted fault
     - +3.7 (sign-off, func SS)
     - 0
     - +2.4 (sign-off, FF)
     - 0
     - 0 (sign-off routing)
     - 44,609
     - 8,526.5 (final, with tree and repair)
     - `mc_route_04.rst`
   * - mc-route-04
     - e5636a3
     - Final revision's saved global route, ``make mc-routed`` with ``ROUTE_SCHEDULE=skip3``, 12 threads: 38,146 / 11,114 / 729 / 106 / 10 / 8 / 8 markers in 2 h 43 min at 26.2 GB; ECO first attempt 0 markers (30.0 min, 28.7 GB); fill, GDS, views, the whole sign-off run (``SIGNOFF PASS``, 29 passed, 56 min at ``-j 5``); own checks: every one passed, skew 72.3 ps SS and 63.1 ps FF, the LEF comparison and its self-test
     - +5.4 (sign-off, func SS)
     - 0
     - +1.8 (sign-off, FF)
     - 0
     - 0 (sign-off routing)
     - 42,994
     - 8,506.8 (final, with tree and repair)
     - `mc_route_04.rst`
   * - route-probe-04
     - 7bbe38d
     - Route-12's saved base global route with the heap trim thread (``flow/trim``), 12 threads, alone: T1 (allocator thresholds) and T2 (library not in the router's process) stopped; T3 first pass 39,193 markers, group-end peaks 15.2 to 22.8 GB and 3.7 to 6.1 GB between groups (untrimmed 20 to 21 GB); T4 the whole route to the same 39,193 / 11,051 / 1,030 / 168 / 75 / 22 / 1 markers as route-12 in 2 h 40 min at a peak of 22.97 GB (route-12: 26.6 GB); sixth pass on one thread for 16.6 min
     - \-
     - \-
     - \-
     - 0
     - 1 (router)
     - 44,609
     - \-
     - `route_probe_04.rst`
   * - size-01
     - be45c7e
     - Synthesis of both revisions (``make synth``, ``make mc-synth``), then ``signoff run --only size`` of each configuration against the bar of 72,000 cells (1.5 times the planned 48,000): base 39,521 logic cells of 45,557, final revision 38,200 of 43,689, both passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - `size_01.rst`
