Runs
====

Every run is at 850 MHz (1.176 ns), slow corner (SS), ``func`` mode, with the flow settings of its commit. Before the clock tree the clocks are ideal and hold is not repaired, so the hold column shows the unrepaired figure. Area is the standard-cell area with the macros left out.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-depth
     - a78c412
     - synthesis at STAGE_DEPTH 1, 2, 3
     -
     -
     -
     -
     -
     - 5,000 at depth 3
     - ``synth-depth.rst``
   * - place-01
     - before a78c412
     - detailed placement
     - -110.0
     - -13,024
     - not repaired
     - not routed
     - not routed
     - not kept
     - ``place-01.rst``
   * - place-02
     - a78c412
     - detailed placement
     - -18.0
     - -83.6
     - -11.1
     - not routed
     - not routed
     - about 5,850
     - ``place-01.rst``
   * - place-03
     - 00b5e9e
     - detailed placement
     - +28.9
     - 0
     - -11.3
     - not routed
     - not routed
     - 5,858
     - ``place-03.rst``
   * - place-04
     - bfd6f2f
     - detailed placement
     - +32.5
     - 0
     - -11.3
     - not routed
     - not routed
     - 5,844
     - ``place-04.rst``
   * - cts-01a
     - f2a6920
     - clock tree and repair
     - -6.0
     - -11.5
     - -0.7 after 5,094 hold buffers
     - not routed
     - not routed
     - not kept
     - ``cts-01.rst``
   * - cts-01c
     - 76afe0a
     - clock tree and repair
     - +17.9
     - 0
     - +2.6 after 3,177 hold buffers
     - not routed
     - not routed
     - see route-02
     - ``cts-01.rst``
   * - route-01
     - f2a6920
     - detailed routing, stopped in its first iteration
     - not measured
     - not measured
     - repaired at global route (1,666 more hold buffers)
     - 0 after 15 extra iterations
     - 14,526 at 80% of the first iteration
     - not kept
     - ``route-01.rst``
   * - route-02
     - 327281f (flow 139ceaa)
     - GDS and the whole sign-off run
     - +0.4 (sign-off, SS)
     - 0
     - -11.3 (sign-off, FF, 22 endpoints)
     - 0 after 18 extra iterations
     - 0 router markers; deck: 87 M6.W.2 and 35 V7.M7.EN.1 on 77 of 384 windows
     - 6,362.9
     - ``route-02.rst``
   * - eco-01
     - 139ceaa
     - repair of route-02, stopped in detailed routing (DRT-1231)
     - not measured
     - not measured
     - not measured
     - not measured
     - 518 in the third iteration
     - not kept
     - ``eco-01.rst``
   * - route-03
     - 5290706 (RTL 327281f), clean checkout
     - GDS and the whole sign-off run
     - -38.9 (sign-off, SS, 2 endpoints; outputs -22.7)
     - -47.6 (outputs -237.1)
     - -3.0 (sign-off, FF, 1 endpoint)
     - 0 after 15 extra iterations
     - 0 router markers; deck: none on 77 of 384 windows
     - 6,556.9
     - ``route-03.rst``
   * - eco-02
     - 4a5cedf
     - repair of route-03, stopped after detailed routing with 3,763 violations left
     - +3.4 (flow's view, before rerouting)
     - 0 (flow's view, before rerouting)
     - +3.1 (flow's view, before rerouting, 390 hold buffers)
     - not measured
     - 3,763 after 64 iterations of the second round
     - not kept
     - ``eco-02.rst``
   * - route-04
     - b626778 (RTL 327281f), clean checkout
     - GDS and the whole sign-off run
     - met on register endpoints (sign-off, SS); outputs -16.1 (3 endpoints)
     - outputs -24.4
     - -2.3 (sign-off, FF, 4 endpoints)
     - 0 after 14 extra iterations
     - 0 router markers; deck: none on 77 of 384 windows
     - 6,450.3
     - ``route-04.rst``
   * - hold-01
     - c34a8ec (branch ``exp/hold-delay-cells``)
     - global route with repair, delay cells freed for hold repair
     - +1.7 (global route)
     - 0 (global route)
     - +10.0 (global route, FF, 2,875 hold cells)
     - 0 after 10 extra iterations
     - not routed
     - not measured
     - ``hold-01.rst``
   * - eco-03
     - a09bd49
     - repair of route-04, unfinished in detailed routing
     - +14.1 (flow's view, before rerouting)
     - 0 (flow's view, before rerouting)
     - +3.0 (flow's view, before rerouting, 215 hold buffers)
     - not measured
     - 8,508 after the first iteration of the second round
     - not kept
     - ``eco-03.rst``
   * - eco-04a
     - a6cab53
     - repair of route-04 against the sign-off form, stopped in detailed routing
     - -11.6 before (port budgets 4.5 ps off sign-off's)
     - not measured
     - -2.3 before, 6 hold buffers
     - not measured
     - DRT-1231 in the first round
     - not kept
     - ``eco-04.rst``
   * - eco-04b
     - 36532b4
     - the same repair, port budgets as sign-off's, stopped in detailed routing
     - -16.0 before (sign-off -16.1)
     - not measured
     - -2.3 before, 6 hold buffers
     - not measured
     - DRT-1231 in each of three rounds; 3,271 after the second iteration of the second round
     - not kept
     - ``eco-04.rst``
   * - eco-04c
     - 0a34690
     - the same repair, stored access points, router crashed
     - -16.0 before
     - not measured
     - -2.3 before
     - not measured
     - router crashed in guide processing
     - not kept
     - ``eco-04.rst``
   * - eco-04d
     - 703dc37
     - the same repair with 10 and 5 ps margins, detailed route made again from the guides, GDS and the whole sign-off run
     - outputs -2.8 (sign-off, SS, 2 endpoints)
     - outputs -3.1
     - +5.8 (sign-off, FF)
     - not measured
     - 0 router markers after 6 iterations; deck: none on its windows
     - 6,452.7
     - ``eco-04.rst``
   * - eco-05a
     - 3f86397
     - second repair pass on eco-04d (11 threshold-voltage swaps, 1 repeater), detailed route made again from the guides, GDS
     - +20.9 (sign-off, SS)
     - 0
     - +5.8 (sign-off, FF)
     - not measured
     - 0 router markers after 9 iterations
     - not measured
     - ``eco-05.rst``
   * - eco-05b
     - 3cfa65b
     - second repair pass on eco-04d (11 threshold-voltage swaps, 8 repeaters), detailed route made again from the guides, GDS and the whole sign-off run
     - +24.2 (sign-off, SS)
     - 0
     - +5.1 (sign-off, FF)
     - not measured
     - 0 router markers after 6 iterations; deck: none on its windows
     - 6,453.6
     - ``eco-05.rst``
   * - power-01
     - 96881f2
     - routed database of the release 1.2 rebuild before the repair passes: sustained power by class (24.942 mW) and register activity on the RTL
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - ``power-01.rst``
   * - release-1.2 rebuild
     - 96881f2
     - every stage from an empty build folder on 14 threads, both repair passes (the same changes as eco-05b) and the views; sign-off failed rebuilt on the old SDC copies
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - ``release-1.2.rst``
   * - release-1.2 run
     - 7a9b8cb
     - every stage from an empty build folder on 14 threads, both repair passes (the same changes as eco-05b), the views and the whole sign-off run: SIGNOFF PASS (29 passed), own checks 6 of 6, ``--release`` SIGNOFF PASS (30 passed)
     - +24.2 (sign-off, SS)
     - 0
     - +5.1 (sign-off, FF)
     - not measured
     - 0 router markers; deck: none on its windows
     - 6,453.6
     - ``release-1.2.rst``
   * - power-02
     - 1a6da24 (branch ``power``)
     - group clock gates to the clock tree and its repair; sustained 16.692 mW against 23.965 mW, idle ratio 15.5%; global route failed (GRT-0116)
     - not measured
     - not measured
     - +10.0 (flow, both corners)
     - 194 (191 on M6)
     - not measured
     - not measured
     - ``power-02.rst``
   * - power-03a
     - 457c235 (branch ``power``)
     - collector and write-back registers placed, port branches ahead of the mean; global route with repair, sustained 16.150 mW against 24.616 mW at the same stage, idle ratio 15.1%; detailed route stopped in its first pass
     - +0.4 (platform estimate, global routes)
     - 0
     - +10.0 (flow, both corners)
     - 0 after 6 extra iterations
     - not measured
     - 6,020.3
     - ``power-03.rst``
   * - power-03b
     - 615f989 (branch ``power``)
     - as power-03a, delay cells free for hold repair; global route with repair, sustained 15.043 mW, idle ratio 10.6%; detailed route with 0 violations; not repaired or signed off
     - -14.4 (platform estimate, global routes)
     - -240.8
     - +10.0 (flow, both corners)
     - 0 after 6 extra iterations
     - 0 router violations; deck not run
     - 5,751.1
     - ``power-03.rst``
   * - power-05
     - 6dfa0b7 to 63ec2ed
     - the gated design from the main line, from an empty build folder on 14 threads, through both repair passes; second sign-off try 28 passed, failed on one register clock pin (62.6 ps against 60 ps at TT); sustained 16.134 mW, idle ratio 10.9%; third try (leaves split by position, 6877208) failed only on ``mop_a[7]``, -1 ps setup at SS
     - +6.4 (sign-off)
     - 0
     - +2.2 (sign-off)
     - 0 after 7 extra iterations
     - 0 router violations; sign-off DRC passes on its sampled windows
     - 6,015.8
     - ``power-05.rst``
   * - rel-1.3
     - 6877208 to 1ee2b51
     - the rebuild of the gated design from a clean checkout with an empty build folder on 14 threads, through the first repair pass; the second pass stopped; not signed off
     - -50.8 (sign-off extraction after the first pass), -46.8 after the second pass's swaps
     -
     - -7.3 (same)
     - 0
     - 0 router violations after the first pass
     -
     - ``release-1.3.rst``
   * - rel-1.3b
     - ff0f754
     - head rows beside their mop_ pins, from a clean checkout with an empty build folder; stopped in detailed route
     - +1.4 after global-route repair (mop_b outputs +0.6 at the tree)
     -
     - met after repair (143 buffers)
     - 0
     -
     -
     - ``release-1.3.rst``
   * - rel-1.3c
     - 03f0c99, second pass d697117
     - half selects at their selects' centre; both passes, views and sign-off twice in the same build folder; SIGNOFF FAIL on slack and clocks
     - -1.7 (sign-off, ``mop_a[6]``)
     -
     - +1.0 (sign-off)
     - 0
     - 0 router violations after each pass; sign-off DRC passes
     - 5,616.7
     - ``release-1.3.rst``
   * - eco-06
     - f945840 rebuilt to eco2, status ECO of 2559589, signed off at 8b47cde
     - status ECO on eco-05b (one gate swapped and rewired, detailed route made again from the guides); SIGNOFF PASS from a clean checkout, release 1.2.1
     - +23.0 (sign-off, ``mdr_ready``)
     - 0
     - +5.5 (sign-off, FF)
     - 0
     - 0 router violations; sign-off DRC passes
     - 6,453.6
     - ``eco-06.rst``
   * - eco-07
     - 00e88ed
     - handshake reset ECO on eco-06 (a register, an inverter and an AND gate added, 20 gate inputs moved, detailed route made again from the guides); SIGNOFF PASS, release 1.2.2
     - +21.4 (sign-off, ``mdr_ready``)
     - 0
     - +5.7 (sign-off, FF)
     - 0
     - 0 router violations; sign-off DRC passes
     - 6,454.2
     - ``eco-07.rst``
