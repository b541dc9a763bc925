Slew, setup and hold repair on the routed database
==================================================

The sign-off run of route-02, after the net renaming, left three kinds of misses in timing and electrical checks, all at pins and paths that detailed routing had changed against the global-route estimate:

.. list-table::
   :header-rows: 1

   * - item
     - route-02, nets renamed
   * - hold, fast corner
     - -11.3 ps, 22 endpoints (``vwb_data[0]`` to ``u_wb.vwb_pend_data[0]/D``)
   * - hold, typical corner
     - -1.5 ps, 1 endpoint (``vop_ready`` to ``u_sync.vop_fire_q/D``)
   * - slew, slow corner
     - 297 pins over 320 ps, worst 494 ps (``_52466_/C2``)
   * - setup, slow corner
     - met, worst +0.4 ps (``u_stage_a.rd_half_q`` to ``mop_a[33]``)
   * - static IR drop
     - VDD 5.29% (37.1 mV at ``u_bank0.u_sram_lo.u_macro``), VSS 3.29%, against 3%

``flow/eco.tcl`` (``make eco``) reads the routed database with the parasitics that the sign-off command extracted from it, and runs ``repair_design``, ``repair_timing -setup`` with a 5 ps margin and ``repair_timing -hold`` with a 15 ps margin. In the flow's own view of the same database (its constraints keep the budget reference register chosen at the clock tree) the worst hold was -12.5 ps and the worst setup -4.6 ps. The repair buffered 100 nets for slew (82 buffers), resized 10 cells for setup and inserted 2,377 hold buffers, most of them on shift paths that sat under the 15 ps margin. The wires of the 6,691 nets of new and moved cells were removed, and global and detailed routing ran again on them.

The IR drop is not repaired here, since it needs a new power grid (see the pending list).
