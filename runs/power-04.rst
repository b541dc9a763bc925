The gated design on the main line (power-04)
============================================

The branch that held the group clock gates (power-02, power-03) was lost with its build folders, and only its records on the main line remained. The change is made again on the main line from those records: ``runs/power-02.rst``, ``runs/power-03.rst`` and the rows G1 to G8 of ``doc/design_review.rst``. Release 1.2 stays buildable from its commit, 2b933cc.

What is back
------------

.. list-table::
   :header-rows: 1

   * - part
     - files
     - checked by
   * - 24 ``cg_cell`` group gates (12 staging rows, 6 collector slots, 4 bank write-data groups, 2 write-back entries), enables from registers, ``scan_en`` on the test enable
     - ``rtl/mat_stage.sv``, ``rtl/vec_collect.sv``, ``rtl/rf_bank.sv``, ``rtl/wb_ctrl.sv``, ``rtl/apricot.sv``
     - ``signoff run --only lock,design,bench,mutants,coverage``: all five pass, throughput 93.1%, row latency 6 cycles, the same three control survivors as before (``rtl/clk_ctrl.sv:56``, ``rtl/cfg_sync.sv:47``, ``rtl/wb_ctrl.sv:49``)
   * - delay cells HB1xp67 to HB4xp67 free for hold repair
     - ``Makefile`` (``DONT_USE_CELLS``), ``scripts/analysis/hold_buffers.tcl``
     - synthesis: 28,857 cells (28,849 on the lost branch)
   * - the 24 gates placed beside the root gate, six a row around the ``clk`` pin's row
     - ``flow/floorplan.tcl``
     - ``make floorplan``: 25 gates placed FIRM
   * - scan chains one clock gate's registers after another, gates south to north
     - ``flow/scan_stitch.tcl``
     - global placement, below
   * - the head select register found from its nets
     - ``flow/select_place.tcl``
     - global placement, below
   * - list of known misses of the floorplan check
     - ``scripts/check_floorplan.tcl``, ``flow/floorplan_misses.txt``, ``tests/cases/bad_floorplan_misses.txt``
     - ``make test-check-floorplan``, below

Synthesis of the gated RTL merges the four copies of ``u_vec.head_sel_q`` with ``u_vec.head_q`` into one register, named ``u_vec.vec_head`` after the port, and placement's repair renames the nets between it and the selects. The select placement looked the register up by its old name and stopped global placement (``select_place: no head select register found``). It now finds the register from the ``vop`` ports, as the one register behind the first 16 bits of each bus, and follows its loads through up to six buffer levels (``select_place: u_vec.vec_head from (39.3, 108.1) to (146.0, 101.7), 1583 loads`` at global placement on 4 threads).

The floorplan check on that global placement (``make ci-flow``, 4 threads) passes every item but the listed one::

    listed miss: start_utilization: utilization at the start 43.7% (target 46% within 1.0 points; placed 44.5%)
    pass: 25 clock gates (25 expected)
    pass: u_clk.u_gate.u_icg 3.6 um from the clk pin (at most 5)
    pass: group clock gates at most 9.7 um from the clk pin (at most 15)
    check_floorplan: all passed but 1 listed misses

``make ci-bad-inputs`` fails the check on the bad settings and chains as before, and on the stale list of misses (``aspect_ratio is listed as a known miss but names no item``). The scan chains keep 618 and 619 registers (``scan: clk registers of 26 clock nets chained one net after another``).

``scripts/analysis/group_gates.tcl`` reports the clock-gating checks of the 25 gates' enables, setup at SS and hold at FF. On the global placement, with ideal clocks and so only as a smoke test, all 25 are timed, worst setup +436.5 ps (``u_vec.g_entry[1].g_operand[1].u_data_gate``) and worst hold +56.0 ps (the root gate).

The clock-tree steps
--------------------

``flow/cts_prepare.tcl`` and ``flow/cts.tcl`` are back: a channel mouth for every clock gate's net (36 mouths, review row G2), each bank's macros on a mouth of their own on ``gclk`` moved up until they lead the bank's registers by 40 ps at SS (G1), the free branch and both write-back gates moved up until their latest register leads the mean by 10 ps or their earliest by 25 ps (G5), tree buffers without loads removed, and hold repair allowed 30% of the instances. The clocks are propagated before the first wire estimate, since with ideal clocks the estimate gave the clock nets no wire (``gclk`` 102 ps at SS against 167 ps). ``scripts/analysis/clock_mouths.tcl`` checks the mouths and the macro clocks on a database; it passes on the tree below and fails on the placed database (28 failures).

They were run once, on 4 threads, on a placement built without the head select move and without the collector placement (311 registers still hang from channel mouths)::

    cts: bank 0 macro clock 677.0 ps, target 697.6 ps, mouth on delaynet_13_clk after 2 steps
    cts: free branch 265 registers 705.5 to 711.6 ps, mean of all registers 726.3 ps, clkbuf_regs_0_clk on delaynet_123_clk after 3 steps
    cts: u_wb.u_vwb_gate.u_icg 266 registers 675.7 to 692.9 ps, mean of all registers 724.5 ps, u_wb.u_vwb_gate.u_icg on delaynet_51_clk after 2 steps
    cts: 8 tree buffers without loads removed

After repair, setup had +0.2 ps at SS and hold +9.8 ps at FF, but the tree held 7,073 hold cells (power-03b: 3,417), 4,472 of them on shift paths, 4,409 between different gates' registers, because that placement still had the old chain order. The vector write-back registers led the mean by up to 68.3 ps at SS by the platform's wire estimate (47.3 ps by the flow's), past the 58.8 ps port skew limit. Neither figure has been measured with the chains by gate and the collector placement.

A collector placement that was written but not landed
-----------------------------------------------------

A version of ``flow/collectors.tcl`` was written and run on 4 threads through global route, but it is not on the main line, because it was never run together with the chain order and select placement above. It placed the 1,536 collector registers FIRM in 24 rows below the north edge, four rows a slot in the order 0 3 1 4 2 5, bit b in row b mod 4 of its slot's band under its ``vop_src`` pin. The 266 vector write-back registers went in the top 12 rows under their ``vwb_`` pins, which lie west of every ``vop_src`` pin. The 266 matrix drain registers went in 32 rows above the macro tops in the east gap. Stacking each pin's two registers in neighbouring rows had linked 1,263 collectors to another gate's registers in the old chain order. On that run, no collector was left in a channel and global route cleared its overflow after 6 extra iterations (demand 1,069,315, M6 28.0%). Setup was +0.68 ps after the global-route repair, but one hold miss of -109.2 ps stayed at ``u_clk.gate_enable/D`` from ``iss_valid`` and ``vwb_valid``, where the tree had put 23 delay buffers on that register's branch. The tree held 6,148 hold cells, most on shift paths between gates in the old chain order. Global placement's port buffering also used HB3xp67 delay cells (640 input and 1,329 output buffers), which may explain the ``mop_`` output setup misses at placement.

What is not back
----------------

- The placement of the collector and write-back registers under their pins (``flow/collectors.tcl`` in power-03), without which global route overflowed on M6 in power-02e.
- ``scripts/handoff/gate_enable.tcl`` and ``flow/report_paths.tcl`` report only the root gate, and the first stops when it finds more than one clock gate, so ``make handoff-figures`` fails on the gated design until it covers the group gates.
- With the delay cells free, synthesis uses 2,693 HB1xp67 cells as buffers (none with the old list). They are slow and their effect on timing is not measured. Keeping them out of synthesis while leaving them to hold repair needs a cell list of its own for the synthesis stage.

No layout has been built from the main line with all of these parts, so none of the power figures of power-03b has been measured again.
