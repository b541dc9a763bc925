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

Detailed routing of the 6,691 nets went from 8,022 violations after its first iteration to 518 in its third, and then stopped about 45 minutes in::

    [ERROR DRT-1231] Pin u_stage_a.row_q\[707\]/SI does not have access point

The pin's net had not been touched by the repair. The run was not repeated in this session, and no database or figure of it is kept.

Two changes follow for the next run. A 15 ps hold margin on the routed database put 2,377 buffers on paths that sign-off passes (it saw 22 endpoints under zero), so about a seventh of the 44,480 nets that global routing saw in route-02 had to be routed again. The margin should cover only what sign-off misses. And the wires of nets whose pins lose their access points must be removed as well before detailed routing is run again.

The IR drop is not repaired here, since it needs a new power grid (see the pending list).
