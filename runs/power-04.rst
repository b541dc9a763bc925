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

What is not back
----------------

- The placement of the collector and write-back registers under their pins (``flow/collectors.tcl`` in power-03), without which global route overflowed on M6 in power-02e.
- The clock-tree steps: channel mouths for every gate's clock net, the macro clock mouths on the ungated clock (review row G1, a functional fault if left out), the port branches moved ahead of the mean, the pruning of empty tree buffers and the 30% hold repair limit.
- ``scripts/handoff/gate_enable.tcl`` and ``flow/report_paths.tcl`` report only the root gate, and the first stops when it finds more than one clock gate, so ``make handoff-figures`` fails on the gated design until it covers the group gates.
- With the delay cells free, synthesis uses 2,693 HB1xp67 cells as buffers (none with the old list). They are slow and their effect on timing is not measured. Keeping them out of synthesis while leaving them to hold repair needs a cell list of its own for the synthesis stage.

Until the macro clock mouths are back, the tree stage of the main line hangs each macro on the tree two levels above its nearest bank register, which is now most often a write-data register below its bank's write-data gate. A layout built from the main line before then must not be used.
