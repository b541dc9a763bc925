Power grid over the macros, from a clean checkout
=================================================

The repository was cloned into an empty folder with its own empty build folder, and ``make signoff SIGNOFF_FLAGS=--record`` was run there on commit 5290706 (RTL 327281f) on eight threads. Synthesis had been run in the same clone at commit 4b114f1 just before, with the same input content, and was kept. Every other stage ran from the committed files to GDS, followed by the whole sign-off run and the project's own checks. The run took about three and a half hours, of which global routing with its repair took 54 min and detailed routing 107 min (25.5 GB).

Three changes to the flow came from route-02's misses:

- The power grid gained M7 straps (0.544 um at a 10 um pitch) in the core and over each macro, and the macro grid now carries M5, M6 and M7 up to the M8 straps. Each layer joins only the next, so no via stack from M5 to M8 is left.
- The flow sees input hold paths 20 ps tighter than sign-off does (``constraints/func.sdc``).
- Repair aims 20% under the slew limit (``SLEW_MARGIN``).

Before the run, the flow's own drop analysis of the placed design, with 3 mW on each macro and vectorless cell power at the slow corner, read 3.36% on VDD and 1.88% on VSS with the old grid and 0.36% and 0.46% with the new one.

The tree needed 4,045 hold buffers on 2,107 endpoints (3,177 in route-02). Global routing overflowed and cleared after 15 extra iterations (13 minutes). Repair on global-route parasitics buffered 535 nets for slew (1,017 buffers), took setup from -121.4 ps at 8 endpoints to -8.1 ps at 3 (``u_stage_b.row_q[264]/D``), and put 1,500 hold buffers on 1,133 endpoints. Detailed routing converged::

    [INFO DRT-0199]   Number of violations = 23894.     (first iteration)
    [INFO DRT-0199]   Number of violations = 5243.
    [INFO DRT-0199]   Number of violations = 4568.
    [INFO DRT-0199]   Number of violations = 330.
    [INFO DRT-0199]   Number of violations = 35.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off read SIGNOFF FAIL only because the pending rows of ir and drc named checks that now pass::

    OPEN  electrical   1 of 13 items passed
            fail slew/func/SS: 110 pins over; worst _52178_/C2 0.8183 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst _51354_/Y 48.4 fF (at most 46.08)
    OPEN  slack        32 of 36 items passed
            fail setup/func/SS: -0.038911 ns (at least 0), mdr_data[235] to u_wb.mdr_pend_data[235]/D; 2 of 14821 endpoints miss
            fail output_setup/func/SS: -0.022683 ns (at least 0), u_vec.head_sel_q[0]/QN to vop_src0[128]; 24 of 1341 endpoints miss
            fail hold/func/FF: -0.003031 ns (at least 0), u_wb.vwb_pend_data[175]/QN to u_bank2.wdata_q[175]/D; 1 of 14816 endpoints miss
    OPEN  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.087388 ns (at most 0.0588), u_wb.mdr_pend_data[243]/CLK at 0.5075, mean 0.4202; 19 of 3357 port registers over
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row apricot:ir: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row apricot:drc: remove the row

.. list-table::
   :header-rows: 1

   * - item
     - route-02
     - route-03
   * - static IR drop
     - 5.29% (37.1 mV)
     - 0.73% (5.1 mV)
   * - DRC on the sampled 77 of 384 windows
     - 87 M6.W.2, 35 V7.M7.EN.1
     - none
   * - setup, SS
     - +0.4 ps
     - -38.9 ps (2 endpoints), outputs -22.7 ps (24)
   * - hold, FF and TT
     - -11.3 ps (22 endpoints), -1.5 ps (1)
     - -3.0 ps (1 endpoint), +13.5 ps
   * - slew over 320 ps, SS
     - 297 pins, worst 494 ps
     - 110 pins, worst 818 ps
   * - port skew, SS
     - 67.5 ps (49 registers)
     - 87.4 ps (19 registers)
   * - cells, standard-cell area
     - 45,061, 6,362.9 um2
     - 47,197, 6,556.9 um2

The new grid cleared the IR drop and the DRC rules, and the input guard cleared every input hold miss. The remaining misses come from routes that cross the macro row. The macro grid's M6 straps, 0.672 um of every 5.4 um, leave fewer M6 tracks over the macros, and the router took some nets between bank channels around them. ``clknet_5_5_0_gclk`` runs from its buffer in the channel of bank 1 (87.5, 55.9) down M5 to y = 5.6 um, east along the die's south edge on M6 and back up into the channel of bank 2, about 130 um of wire for a 45 um span (33 fF and 4.1 kOhm extracted). Its four leaf buffers clock ``u_wb.mdr_pend_data`` up to 94 ps after the mean of the port registers, the drain inputs that they capture then took hold buffers for that late clock, and those buffers made two drain inputs miss setup. Data net ``net15662`` crosses the same macros in the same way (67 fF, 9.1 kOhm) and gives the worst slew. The ECO on this database is recorded in eco-02.

The project's own checks on the same database passed: the floorplan and scan check, SLVT 4.7% of 47,197 cells, idle power 9.1% of full load (2.339 mW against 25.619 mW), all 12 chains shift, and no control output is unknown after reset.

What went unchecked: the deck ran on 77 of the die's 384 windows, so the DRC result is a sample. The kit has no antenna rules, and LVS traced the metal to the cells' pins without extracting devices. The lock check found no locked limits beside the clone's folder and compared nothing (it passes in the working checkout). The frozen, rebuilt, levels and faults checks had nothing to judge. The bench ran the tests of commit 5290706, before test ``aging`` was added.
