Group clock gates at the clock tree (power-02)
==============================================

The registers that hold their value in most cycles of the sustained window (power-01) are clocked through 24 group clock gates below the root gate: one ``cg_cell`` for each row of each staging half (12), each collector operand slot (6), each bank's write data (4) and each write-back entry (2). They cover 6,164 of the 6,858 registers, and each gate's enable is the load condition that the hold multiplexer used. The multiplexers go away, so synthesis gives 28,849 standard cells (25 clock gates, 6,858 flops) where commit 7a9b8cb gives 37,858, and 15,153.4 um2 where it gives 15,932.2 um2, the eight macros included. The change is held on the branch ``power`` (commit 1a6da24) and is not merged, since the floorplan check fails on it (below). The locked testbench, coverage and the mutation check pass on its RTL (throughput 93.1%, row latency 6 cycles; mutants 30 of 30 and 17 of 20 control, the same three control survivors as before, and mutant 26 of the draw, a stuck gate enable, is caught).

The change was judged at the clock tree, with wires estimated from placement and the activity of the ``workload`` run's sustained window (``scripts/own/idle_power.py``), on 4 threads beside the release 1.2 rebuild. The baseline was read the same way from the rebuild's databases of commit 7a9b8cb. The first table compares the trees before the tree stage's timing repair, which is left out there. The last layout (power-02e) went through that repair, and the second table compares it with the baseline's repaired tree.

Power
-----

.. list-table::
   :header-rows: 1

   * - sustained, typical corner, no tree-stage repair (mW)
     - baseline
     - gates among their registers
     - gates beside the root gate, chains by gate
   * - registers (sequential)
     - 7.907
     - 3.912
     - 4.070
   * - clock network
     - 7.727
     - 4.521
     - 4.618
   * - combinational and buffers
     - 7.603
     - 6.329
     - 6.532
   * - all standard cells
     - 23.237
     - 14.762
     - 15.220
   * - idle ratio
     - 5.2%
     - 9.7%
     - 9.4%

The last column is 34.5% below the baseline at the same stage. Of the 6,858 registers, 694 are still clocked in every cycle.

power-02e adds the clock mouths of the macros and the early free branch (below) to the last column and goes through the tree stage's repair. By class (``scripts/analysis/power_breakdown.py``), against the baseline's repaired tree:

.. list-table::
   :header-rows: 1

   * - sustained, typical corner, after the tree stage's repair (mW)
     - baseline
     - power-02e
   * - registers
     - 7.898
     - 4.052
   * - clock network
     - 7.727
     - 4.941
   * - repeaters and slew buffers
     - 3.527
     - 3.218
   * - combinational logic
     - 3.002
     - 2.408
   * - hold buffers
     - 0.775 (4,348)
     - 1.278 (8,026)
   * - port buffers
     - 1.037
     - 0.794
   * - all standard cells
     - 23.965
     - 16.692 (-30.3%)
   * - idle
     - 1.928 (8.0%)
     - 2.595 (15.5%)

The sustained figure falls by 30.3%, but the idle ratio rises over its limit of 15%, and the check fails (``power: FAIL: idle standard-cell power is 15.5% of sustained, above 15%``). Idle power rises by 0.67 mW, 0.45 mW of it in combinational cells, where the 3,678 extra hold buffers stand: 2,503 of the 8,026 hold buffers lie between input ports and register D pins and draw 0.947 mW at full load, and they keep switching with the ports in the idle window.

Clock tree
----------

The tree builder makes a tree for the cells on each clock net that are not registers (the gates) and one for its registers, and balances them with chains of delay buffers. Three placements of the gates were built:

.. list-table::
   :header-rows: 1

   * - variant
     - tree buffers (``clkbuf``), delay buffers
     - mean register clock arrival at SS
     - result of the tree stage
   * - baseline, one root gate
     - 433, 16
     - 436.8 ps gated, 368.1 ps free branch (early)
     - repaired, 4,348 hold buffers
   * - 24 gates placed among their registers
     - 738, 70
     - 660 to 710 ps by gate (late)
     - hold repair stopped at its buffer limit (RSZ-0060, 7,375 buffers, -113.9 ps left on ``u_tile.addr_b[3]/SI``)
   * - 193 gates of 32 registers each among their registers
     - 1,198, 166
     - 788 ps for the ungated registers (late)
     - not repaired; rejected for its depth and its 68 mouth buffers
   * - 24 gates beside the root gate, chains by gate
     - 773, 55
     - 495.4 ps ungated, 489.2 ps all datapath registers, 510.3 ps free branch (early)
     - not repaired with these chains; with the old chains, hold repair stopped at its buffer limit (7,417 buffers, -210.4 ps left on ``u_iss.mq_entry[0][3]/SI``)

Placed among their registers, each gate stood at the end of the datapath tree and headed a subtree of its own, so the gated registers sat the depth of two trees below the root gate. Placed beside the root gate (``flow/floorplan.tcl``), each gate's trunk starts at the root, and at FF the branches agree within 40 ps::

    u_clk.u_gate.u_icg (ungated)                    378 min  301.4 mean  316.1 max  349.7
    u_bank0.u_wdata_gate.u_icg                      256 min  283.8 mean  286.0 max  288.4
    u_stage_a.g_half\[0\].g_row\[0\].g_shift...     256 min  294.9 mean  316.2 max  329.8
    u_wb.u_vwb_gate.u_icg                           266 min  256.0 mean  265.4 max  270.0
    port (free branch and ring)                     316 min   37.2 mean  315.7 max  375.6

Hold before repair, counted at the clock tree against the constraints as the flow read them after an earlier tree of the change (so the input budgets refer to ``u_wb.mdr_pend_data[65]``), by endpoint pin:

.. list-table::
   :header-rows: 1

   * - endpoints with a hold miss at FF (sum of slack, ps)
     - SI
     - D
     - SE
     - macro inputs
   * - baseline
     - 358 (-6,025)
     - 742 (-32,107)
     - 249 (-6,906)
     - 402 (-9,173)
   * - gates beside the root gate
     - 3,843 (-79,513)
     - 1,742 (-44,312)
     - 163 (-4,178)
     - 1,077 (-109,156)
   * - and chains by gate
     - 372 (-2,845)
     - 1,356 (-40,076)
     - 184 (-4,315)
     - 1,098 (-172,995)

The scan chains ran through the registers of many gates, and a shift path between two gates shares only the tree above the gates, so the 5% derate on the rest of each path made 3,843 shift misses. ``flow/scan_stitch.tcl`` now takes one gate's registers after another, south to north by their mean place, each gate's in a serpentine. The chains keep their 618 and 619 registers, and shift misses fall below the baseline's.

Two more steps were then taken into ``flow/cts_prepare.tcl`` and ``flow/cts.tcl``:

- Each bank's two macros hang from a clock mouth of their own on the ungated datapath clock, placed between their clock pins before the tree is built. After the tree, the mouth is moved up the ungated tree, one buffer at a time, until the macro clock arrives at least 40 ps before the mean of the bank's registers at SS. Before, each macro clock buffer was hung from the net two levels above the nearest ungated bank register, which with the gates is the root of a sparse tree in the middle of the die, and its input wire took 230 ps at FF (macro clock 529.8 ps against 305.6 ps at the write-data registers).
- The free branch's root is moved up its delay chain until the branch arrives 60 ps before the datapath registers at SS, as it did by chance in the baseline (368.1 against 436.8 ps). The issue-queue registers, which take the ``iss_`` inputs, had arrived up to 100 ps after the mean that the input budgets count from.

::

    cts: bank 0 macro clock 594.5 ps, target 598.4 ps, mouth on delaynet_13_clk after 2 steps
    cts: bank 1 macro clock 572.3 ps, target 590.7 ps, mouth on delaynet_12_clk after 2 steps
    cts: bank 2 macro clock 576.8 ps, target 592.5 ps, mouth on delaynet_23_clk after 1 steps
    cts: bank 3 macro clock 587.8 ps, target 593.5 ps, mouth on delaynet_23_clk after 1 steps
    cts: free branch 553.7 ps, datapath 628.2 ps, root clkbuf_regs_0_clk on delaynet_68_clk after 7 steps

.. list-table::
   :header-rows: 1

   * - endpoints with a hold miss before repair, FF (sum of slack, ps)
     - SI
     - D
     - SE
     - macro inputs
   * - baseline
     - 358 (-6,025)
     - 742 (-32,107)
     - 249 (-6,906)
     - 402 (-9,173)
   * - chains by gate, macro mouths, early free branch
     - 364 (-2,756)
     - 1,249 (-25,038)
     - 6 (-238)
     - 317 (-3,149)

The tree stage's repair (``Found 3295 endpoints with hold violations``, baseline 2,510) still stopped at the default limit of 20% of the instances (RSZ-0060 at 7,431 buffers, -62.7 ps left on ``u_tile.ctl_q[6]/SI`` from ``scan_in[5]``). The limit is fixed against the instance count, which fell by 9,000 with the multiplexers, so ``flow/cts.tcl`` now allows 30%, and power-02e repaired hold to the flow's 10 ps margin with 8,026 buffers (baseline 4,348). The gate enables keep +176.7 ps of setup at SS and +199.9 ps of hold at FF there (``scripts/analysis/group_gates.tcl``).

What is open
------------

- The idle ratio of power-02e is 15.5%, over the limit, because of the 3,678 extra hold buffers on input paths. The next step is to clock the port registers of the write-back entries and the issue queues early enough that their input paths need no more hold buffers than the baseline's, within the port skew limit, and to count the hold buffers by class as in the hold-buffer record.
- Global route of power-02e failed with congestion after two rounds of 30 extra iterations (``GRT-0116``, 1 h 13 min on 4 threads), so there is no power estimate at global route. Against the baseline's global route, which cleared its overflow after 14 extra iterations, demand rose by 7.7%, most on M3 (37.7% of the resources against 33.7%) and M5 (32.2% against 27.5%), and 194 gcell edges stayed over, 191 of them on M6. The router dropped the double-spacing rule of ``u_bank2.u_wdata_gate.gclk_mouth_2`` to relieve it. The 24 gated trunks from the west edge on M5 to M7, the 3,678 extra hold buffers and the macro row's narrow M6 (C1) are the likely causes, but the congestion map was not drawn. Detailed routing, the repair passes and sign-off have not run.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3              932933        351444           37.67%             0 /  0 /  0
    M5              811147        261072           32.19%             2 /  0 /  3
    M6              652331        189401           29.03%             3 /  0 / 191
    Total          4459843       1258633           28.22%             5 /  0 / 194
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
- Starting utilization falls to 43.8% inside the fixed outline (``make ci``, floorplan check: target 46% within one point), because the hold multiplexers are gone. The outline stays as it is, so this check fails on the change and the change is not merged into the released line.
- Equivalence, gate-level simulation and the four-state and scan-shift checks have not run on the change.
- Probes of the mutation check with draws 2 to 4 found survivors only outside the changed lines (``busy`` outputs of ``mat_stage`` and ``wb_ctrl``, the configuration ring and synchronizers, the sequencer's load and the arbiter's age counter).
