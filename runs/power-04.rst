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

Synthesis of the gated RTL merges the four copies of ``u_vec.head_sel_q`` with ``u_vec.head_q`` into one register, named ``u_vec.vec_head`` after the port, with the old or the new cell list alike. The select placement looked the register up by its old name and stopped global placement (``select_place: no head select register found``), so it now takes either name. The merged register reaches only 27 select loads directly (``select_place: u_vec.vec_head ... 27 loads``), so the move does less than it did for the 784 selects of release 1.2.

What is not back
----------------

- The placement of the collector and write-back registers under their pins (``flow/collectors.tcl`` in power-03), without which global route overflowed on M6 in power-02e.
- The clock-tree steps: channel mouths for every gate's clock net, the macro clock mouths on the ungated clock (review row G1, a functional fault if left out), the port branches moved ahead of the mean, the pruning of empty tree buffers and the 30% hold repair limit.
- The report of the gates' clock-gating checks (``scripts/analysis/group_gates.tcl``).

Until the macro clock mouths are back, the tree stage of the main line hangs each macro on the tree two levels above its nearest bank register, which is now most often a write-data register below its bank's write-data gate. A layout built from the main line before then must not be used.
