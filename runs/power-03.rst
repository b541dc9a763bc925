Congestion and port clocks of the gated layout (power-03)
=========================================================

power-02 left the group clock gates with three problems: global route failed with 194 overflows, 191 on M6; the idle ratio was 15.5%, over its limit of 15%; and the registers of the issue queues arrived 105 ps before the mean clock arrival at SS, outside the port skew limit of 58.8 ps. This record finds the cause of each on power-02e's databases, judges fixes by placement experiments, and then builds two layouts on the branch ``power``: power-03a with the register placement and the new port-branch rule, and power-03b, which also frees the delay cells for hold repair.

Why global route failed
-----------------------

The congestion reports of power-02e's global route name two kinds of edge:

- Edges over the macro row, at y = 34 to 66 um and x = 90 to 175 um, with capacity 6 and usage 7 on M6, the only horizontal layer over the macros. The nets on them run from one bank channel to another across a macro: the crossbar's select chains (an ``AO22`` in bank 1's channel driving an ``AO221`` in bank 2's, 40 um east), the matrix drain registers in bank 3's channel driving the write selects of banks 1 and 2, and the vector write-back registers in bank 0's channel doing the same eastward.
- Edges at y = 88 to 90 um, just north of the macro row, where one clock net below a collector gate shows a usage of 200 against a capacity of 16 to 25. These appear in the reports of the early iterations only and are gone from the final report, which holds only the first kind.

Taking the non-default rule off the clock nets does not help. From the same clock tree, with 5 extra iterations (``global_route -congestion_iterations 5``, 4 threads each):

.. list-table::
   :header-rows: 1

   * - non-default rule on
     - total overflow after 5 iterations
   * - 280 clock nets, as built
     - 223
   * - none
     - 311
   * - the 150 nets outside the group gates' trees (taken off 130)
     - 247

The cells in the bank channels (x between two macros of a tile, y below the macro tops at 86.16 um), counted on the placed databases:

.. list-table::
   :header-rows: 1

   * - placed database
     - collector registers (``u_vec``) in channels
     - collector registers below the macro tops
   * - baseline (release 1.2 rebuild)
     - 47
     - 46 of 1,536
   * - power-02
     - 311
     - 309 of 1,536
   * - power-02, timing-driven placement off
     - 27
     - 24 of 1,536

With the hold multiplexers gone, the collector registers are tied to their neighbours only through the clock net, which global placement leaves out, and timing-driven placement pulls them toward the macros' read pins. Their crossbar logic follows them into the channels, and a bank's read data then crosses its neighbours' macros on M6 to reach them.

Placement experiments
---------------------

Each was placed from power-02's floorplan, given a clock tree without repair (``flow/cts.tcl`` without its last repair) and routed globally without repair, on 4 threads:

.. list-table::
   :header-rows: 1

   * - experiment
     - result
   * - region for the collector and write-back registers north of the macro row (``dbRegion``, SUGGESTED and INCLUSIVE)
     - rejected: global placement ignores the type and keeps every other cell out of the region (2,373 cells north of the macro row, 19,373 in power-02)
   * - timing-driven placement off (``GPL_TIMING_DRIVEN = 0``)
     - 24 collector registers below the macro tops; setup at SS before repair -270.7 ps worst, -31,272 ps total (power-02's tree: -85.9 ps, -120 ps); rejected for timing
   * - collector registers placed FIRM along the north edge under their output pins (``flow/collectors.tcl``)
     - none in the channels; setup at SS before repair -86.2 ps worst, -802.5 ps total; global route cleared its overflow after 6 extra iterations (below)

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              716191        172100           24.03%             0 /  0 /  0
    M3              932933        310884           33.32%             0 /  0 /  0
    M4              717720        173556           24.18%             0 /  0 /  0
    M5              811147        170806           21.06%             0 /  0 /  0
    M6              652331        196315           30.09%             0 /  0 /  0
    M7              629597         50786            8.07%             0 /  0 /  0
    Total          4459919       1074447           24.09%             0 /  0 /  0

Total demand is 1,074,447 against 1,168,506 in the baseline's global route (commit 7a9b8cb, after its repair) and 1,258,633 in power-02e's failed one. In that experiment's early reports the matrix drain registers, still in bank 3's channel, made the remaining edges over banks 2 and 3 (``mdr_pend_data`` bits driving write selects at x = 80, 133 and 182 um), so the layout below also places the write-back data registers: the vector write-back register of a lane under its ``vwb_data`` pin in the 12 rows below the north edge, and the matrix drain registers in 32 rows above the macro row in the east gap beside the ``mdr_`` pins. The plan puts the collectors and the vector write-back register along the north edge and the matrix drain beside its pins.

Port registers and the port skew limit
--------------------------------------

Clock arrival against the mean of all registers on power-02e's tree (wires estimated from placement with the platform's resistance; ``all_registers``, macros listed apart):

.. list-table::
   :header-rows: 1

   * - registers
     - SS, min / mean / max (ps)
     - FF, min / mean / max (ps)
   * - issue queues ``u_iss.vq_entry``
     - -108.3 / -104.6 / -101.1
     - -79.5 / -76.1 / -73.6
   * - matrix drain ``u_wb.mdr_pend_data``
     - -5.7 / +17.9 / +32.8
     - +5.1 / +21.7 / +31.3
   * - vector write-back ``u_wb.vwb_pend_data``
     - -36.2 / -28.1 / -20.9
     - -49.4 / -40.7 / -33.6
   * - macros, bank 1
     - -79.6
     - -65.2

The old rule moved the free branch until it led the gated datapath registers by 60 ps at SS. The datapath's mean is not the mean that the input budgets and the port skew limit count from, and the issue queues ended 105 ps ahead of it. ``flow/cts.tcl`` now moves each branch that takes input ports (the free branch, the matrix drain gate and the vector write-back gate) up the tree one buffer at a time until its latest register leads the mean of all registers by 10 ps at SS, or its earliest by 25 ps, and removes the tree buffers that a move leaves without loads. The flow estimates clock wires lighter than the platform does: on the experiment's tree the flow read the free branch 37 to 46 ps ahead where the platform's estimate read 58 to 75, so the limits are kept well inside 58.8 ps.

Hold buffers and idle power of power-02e
----------------------------------------

The hold buffers of power-02e's repaired tree by class (``scripts/analysis/hold_buffers.tcl``, FF, wires from placement), against the baseline's repaired tree:

.. list-table::
   :header-rows: 1

   * - class
     - baseline
     - power-02e
     - largest groups in power-02e
   * - input port paths
     - 2,168
     - 2,874
     - ``mdr_data`` to ``mdr_pend_data`` 1,744; ``vwb_data`` to ``vwb_pend_data`` 708
   * - register to register
     - 85
     - 1,230
     - staging row to the next row: ``u_stage_b`` 401, ``u_stage_a`` 343
   * - scan shift
     - 850
     - 412
     -
   * - macro inputs
     - 1,245
     - 3,510
     - bank write data to the macros' ``wd_in``: 2,412
   * - all
     - 4,348
     - 8,026
     -

In the idle window of power-02e (2.595 mW), the hold buffers between input ports and register D pins draw 1.128 mW, 43.5% of it (``mdr_data`` 1,744, ``vwb_data`` 708 buffers): the ports keep switching there while the registers behind them are gated. The hold multiplexers had stood on those paths and their delay had served as hold delay. The clock network draws 0.631 mW and the free registers 0.431 mW.

Two causes are not fixed here and are listed: the staging rows shift from one row gate's branch to the next, and the bank write-data registers and their macros share only the tree above the root gate, so the 5% derates of both branches count without common-path credit; both need hold buffers that the baseline, with one tree, did not.

Layouts power-03a and power-03b
-------------------------------

Both layouts ran every stage from synthesis in the branch's build folder, 03a on 8 threads and 03b on 6. Power is read as in power-02 (``scripts/own/idle_power.py``, typical corner, the ``workload`` run's windows, wires estimated from placement; ``scripts/analysis/power_breakdown.py`` for the classes). The baseline is the release 1.2 rebuild's database of the same stage (commit 7a9b8cb).

power-03a (commit 457c235) places the collector and write-back data registers and applies the new port-branch rule. The tree stage moved the free branch 4 buffers up, the matrix drain gate 1 and the vector write-back gate 2, and removed 8 delay buffers left without loads. Global route cleared its overflow after 6 extra iterations (the baseline needed 15) and its repair fixed 272 setup endpoints and added 559 hold buffers::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              716257        186353           26.02%             0 /  0 /  0
    M3              932933        341982           36.66%             0 /  0 /  0
    M4              717720        171739           23.93%             0 /  0 /  0
    M5              811147        174596           21.52%             0 /  0 /  0
    M6              652331        190820           29.25%             0 /  0 /  0
    M7              629597         45754            7.27%             0 /  0 /  0
    Total          4459985       1111244           24.92%             0 /  0 /  0

But the tree stage's hold repair still inserted 7,935 buffers (3,281 endpoints), 2,347 of them between input ports and register D pins (1,280 on ``vwb_data``, 1,026 on ``mdr_data``), and the idle ratio stayed over its limit. The vector write-back registers arrived 28.5 ps before the mean at FF in the flow's view and still took five buffers a bit: the input hold check compares the reference register's early clock with the capturing register's late clock, and the 5% derates on about 340 ps of unshared tree cost some 34 ps at FF, on top of the flow's 20 ps guard, the 8 ps uncertainty and the 10 ps margin. The detailed route of power-03a was started and stopped in its first optimization pass (15,089 violations after the initial pass) once power-03b was judged better.

power-03b (commit 615f989) frees the delay cells HB1xp67 to HB4xp67 for hold repair, as hold-01 did for release 1.1's flow, and places the write-back register numbers with their data, so that the matrix drain gate's branch no longer has late members (in power-03a its 10 register-number registers arrived 45 ps after the mean at SS and its data registers at the mean). The change of cell list makes every stage run again, synthesis included.

.. list-table::
   :header-rows: 1

   * - at the clock tree, after its repair
     - baseline
     - power-02e
     - power-03a
     - power-03b
   * - registers (mW)
     - 7.898
     - 4.052
     - 3.883
     - 3.887
   * - clock network (mW)
     - 7.727
     - 4.941
     - 4.766
     - 4.505
   * - combinational logic (mW)
     - 3.002
     - 2.408
     - 2.241
     - 2.358
   * - hold cells (mW, count)
     - 0.775 (4,348)
     - 1.278 (8,026)
     - 1.153 (7,935)
     - 0.396 (3,417)
   * - repeaters and slew buffers (mW)
     - 3.527
     - 3.218
     - 3.089
     - 3.518
   * - port buffers (mW)
     - 1.037
     - 0.794
     - 0.717
     - 0.129
   * - sustained, all standard cells (mW)
     - 23.965
     - 16.692 (-30.3%)
     - 15.849 (-33.9%)
     - 14.793 (-38.3%)
   * - idle (mW, ratio)
     - 1.928 (8.0%)
     - 2.595 (15.5%, fails)
     - 2.413 (15.2%, fails)
     - 1.552 (10.5%)

The split between port buffers and repeaters follows the cells' names, which the synthesis of power-03b gives differently; their sum is 4.26 mW in power-02e, 3.81 in power-03a and 3.65 in power-03b. In power-03b's idle window the hold cells between ports and register D pins draw 0.293 mW (576 cells: 307 on ``vwb_data``, 256 on ``mdr_data``), against 0.944 mW in power-03a. Its 3,417 hold cells are 3,415 HB4xp67 and 2 BUFx2, by class 722 on input paths, 1,017 between registers (936 from staging row to staging row), 311 on shift paths and 1,367 at macro inputs.

At global route, read the same way on the database after its repair, against the baseline's 24.616 mW sustained and 2.194 mW idle (8.9%):

.. list-table::
   :header-rows: 1

   * - at global route
     - sustained (mW)
     - idle (mW, ratio)
     - standard cells, area
   * - baseline
     - 24.616
     - 2.194 (8.9%)
     - 46,076, 6,450.3 um2
   * - power-03a
     - 16.150 (-34.4%)
     - 2.445 (15.1%, fails)
     - 41,151, 6,020.3 um2
   * - power-03b
     - 15.043 (-38.9%)
     - 1.587 (10.6%, passes)
     - 36,447, 5,751.1 um2

power-03b's global route cleared its overflow after 6 extra iterations (total demand 1,116,552, M6 28.23%), and its repair added 454 slew buffers, worked 265 setup endpoints and added 405 hold cells; it took 23 min on 6 threads.

Clock arrivals against the mean of all registers, platform wire estimate (ps):

.. list-table::
   :header-rows: 1

   * - registers
     - power-03a SS
     - power-03a FF
     - power-03b SS
     - power-03b FF
   * - issue queues ``u_iss.vq_entry``, min / max
     - -60.4 / -53.1
     - -49.8 / -42.8
     - -45.6 / -39.4
     - -33.9 / -28.2
   * - matrix drain data, min / max
     - -14.2 / +11.9
     - +0.0 / +23.3
     - -14.7 / -10.2
     - -8.4 / -3.5
   * - vector write-back data, min / max
     - -57.7 / -50.3
     - -57.1 / -49.3
     - -55.6 / -48.7
     - -50.9 / -43.5

The vector write-back registers of power-03b come within 3.2 ps of the port skew limit at SS by this estimate; sign-off measures it on extracted wires. In the flow's own estimate, which chose the moves, they led the mean by 35 to 38 ps. On power-03b's global-route database, with the flow's wire settings and global-route parasitics, measured as sign-off's constraints measure the mean (``/opt/signoff/sdc.tcl``, the midpoint of early and late arrival at each corner), the registers of the issue queue, synchronizer and write-back units lie between 33.0 ps before and 21.6 ps after the mean at both corners: vector write-back data -33.0 to -25.8 ps at SS and -21.0 to -14.0 ps at FF, matrix drain data -19.8 to -16.3 and -11.8 to -8.1 ps, issue queues -17.3 to -9.6 ps at SS but +11.7 to +18.6 ps at FF (the free branch's delay buffers scale less between the corners than the gated tree).

Setup at SS before global route's repair (platform estimate): power-03a -52.0 ps worst, -584 ps total; power-03b -22.3 ps, -144 ps. After global route and its repair (global-route wires): power-03a +0.4 ps; power-03b -14.4 ps worst, -240.8 ps total. The group gates' enables keep +272.7 ps (03a) and +4.3 ps (03b, ``u_vec.g_entry[1].g_operand[0].u_data_gate``) of setup at SS and +155.9 and +145.8 ps of hold at FF (``scripts/analysis/group_gates.tcl``).

Detailed routing of power-03b from this global route on 6 threads ended with 0 violations: 15,184 after its first pass, then 2,076, 1,436, 75, 2 and 0 (2 h 44 min, 24.0 GB at its peak; ``5_route.odb``). Neither the final stage, the repair passes on the routed database nor sign-off have run on power-03b, so every power figure here rests on wires estimated from placement, not on extraction, and is an estimate of the stage it names.

Checks that ran on power-03b's global-route database: the scan shift simulation (``scripts/own/scan_shift.py``: each of the 12 chains returns its pattern after exactly its length, 11 ``clk`` chains and the ``ring_clk`` chain of 51) and the four-state simulation (``scripts/own/xprop.py``: no control output unknown after reset) pass. ``make ci`` on a fresh clone of 615f989 with an empty HOME printed "4 passed, 0 failed" (22 min 17 s, beside the layout runs), with the floorplan check's listed miss.

What is open
------------

- power-03b is detailed-routed with 0 violations but not repaired on the routed database or signed off, so the issue's target (sustained standard-cell power at least 15% below 24.941 mW on the signed-off database) is not shown yet. At global route the estimate is 38.9% below the baseline's at the same stage.
- Port skew: the vector write-back registers lead the mean by up to 55.6 ps at SS in the platform's wire estimate, near the 58.8 ps limit, but by at most 33.0 ps on the global-route database with the flow's wire settings. Sign-off measures it on extracted wires, which has not run.
- The group gates' enables: the worst, on ``u_vec.g_entry[1].g_operand[0].u_data_gate``, had +4.3 ps of setup at SS at the clock tree and +63.1 ps at global route. Not measured at sign-off.
- Hold cells that the gating adds and that are not addressed: 936 between staging rows (row to row across two row gates) and 1,367 at the macro inputs (bank write data against a macro clock that shares only the tree above the root gate), with 5% derates on both unshared branches.
- The starting utilization is 43.8% against the requirement's 46% inside the fixed outline; it is a listed miss of the floorplan check (``flow/floorplan_misses.txt``), not a pass.
- The input hold guard of the flow (20 ps) and its 10 ps margin stay as they were; a smaller guard would save more hold cells but was not tried.
- Equivalence of the netlists and gate-level simulation have not run on the gated design; they run as part of sign-off.
- The 0.9 mW of macro read-data toggles that OpenSTA does not annotate (power-01) are missing from every figure here, as from the baseline's.
