Sizing by STAGE_DEPTH
=====================

``STAGE_DEPTH`` sets the rows in each half of the two matrix staging buffers, so it moves the cell count more than any other parameter. The RTL of commit a78c412 was synthesized with the flow's settings (``flow/config.mk``, WC corner, LVT, RVT and SLVT) at each allowed depth. Cell counts include the eight macros and the clock gate.

.. list-table::
   :header-rows: 1

   * - STAGE_DEPTH
     - cells
     - flops
     - throughput_pct (workload run)
     - same-bank tile, cycles for 16 row pairs
   * - 1
     - 27,423
     - 4,762
     - not run
     - not run
   * - 2
     - 32,927
     - 5,812
     - 88.5
     - 19
   * - 3
     - 38,902
     - 6,858
     - 91.9
     - 16

Depth 3 is nearest the planned 48,000 cells and became the RTL default. It is also the depth at which the same-bank tile of the design review (A at 0x000, B at 0x010) streams without a gap. The throughput figures come from the testbench's ``workload`` and ``samebank`` runs on the RTL of a78c412. The depth 2 figures were taken with a scratch copy of the top, since the bench never overrides a parameter.

The planned 48,000 cells are an estimate. At depth 3 the synthesized netlist holds about 39,000 cells, and the placed design about 44,900 instances with buffers and taps (place-03).
