Clock mouths, sparse M6 over the macros, head select at its loads
=================================================================

The repository was cloned at commit b626778 (RTL 327281f) into an empty folder beside the checkout, with an empty build folder, and ``make signoff SIGNOFF_FLAGS=--record`` ran there on eight threads. Every stage ran from the committed files. Global routing was stopped once by mistake during its repair and ran again from the kept clock-tree database, whose inputs had not changed. Global routing with repair took 35 min and detailed routing 106 min (25.4 GB), against 54 and 107 min in route-03.

Three changes came from route-03's misses and from the findings on it:

- Each bank channel's registers hang from a BUFx24 at the channel's north end before the tree is built (``flow/cts_prepare.tcl``), so the tree builder makes a tree for each channel and no clock net reaches two channels (C2).
- The macro grid's M6 straps stand at 21.6 um, four pairs over each macro, in place of 5.4 um (``flow/pdn.tcl``). M6 is the only horizontal signal layer over the macro row (C1).
- ``u_vec.head_sel_q``, which synthesis merges from four copies into one register with some 200 loads, is moved to the centre of its selects before repair builds its fan-out tree (``flow/select_place.tcl``, C4).

At global route the port registers lay 431 to 478 ps at SS, the worst 29.8 ps from their mean (route-03: 86.2 ps, 19 registers over the limit), and no clock net had sinks in two channels (hold-buffers, section on route-04). The tree added 4,348 hold buffers and global-route repair 641 (route-03: 4,045 and 1,920). Global routing cleared its overflow after 14 extra iterations. M6 use over the macro row stayed near route-03's (mean 26.3% against 25.4% of the free tracks, ``doc/images/apricot_congestion_m6.png``), and the four channel mouths were below 80% of their free tracks on every layer from M2 to M7 (table below, C6). Setup after repair was +11.5 ps. Detailed routing converged::

    [INFO DRT-0199]   Number of violations = 22936.     (first iteration)
    [INFO DRT-0199]   Number of violations = 5227.
    [INFO DRT-0199]   Number of violations = 4320.
    [INFO DRT-0199]   Number of violations = 279.
    [INFO DRT-0199]   Number of violations = 28.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off read SIGNOFF FAIL, with clocks failing only on the pending row that route-03 had left, since port skew now passes::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 36 pins over; worst _51106_/B2 0.5597 ns (at most 0.32), _51781_/B2 0.5583 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed
            fail output_setup/func/SS: -0.016105 ns (at least 0), u_clk.mdr_wake/QN to mdr_ready; 3 of 1341 endpoints miss, by 0.02438 ns in all
            fail hold/func/FF: -0.00228 ns (at least 0), u_vec.vec_addr[31]/QN to u_arb.age_q[4]/SI; 4 of 14816 endpoints miss, by 0.004273 ns in all
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row apricot:clocks: remove the row

.. list-table::
   :header-rows: 1

   * - item (sign-off unless noted)
     - route-03
     - route-04
   * - setup, SS, register endpoints
     - -38.9 ps (2 endpoints, ``mdr_data[235]``)
     - met
   * - output setup, SS
     - -22.7 ps (24 endpoints, ``vop_src0[128]``)
     - -16.1 ps (3 endpoints, ``mdr_ready``)
   * - hold, FF and TT
     - -3.0 ps (1 endpoint), +13.5 ps
     - -2.3 ps (4 endpoints), +5.0 ps
   * - slew over 320 ps, SS
     - 110 pins, worst 818 ps
     - 36 pins, worst 560 ps
   * - capacitance
     - 1 pin, 48.4 fF against 46.08
     - none over
   * - port skew, SS
     - 87.4 ps (19 registers over 58.8 ps)
     - 37.4 ps
   * - mean clock arrival at the registers, SS
     - 420.2 ps
     - 415.4 ps
   * - static IR drop
     - 0.73% (5.1 mV)
     - 1.42% (9.9 mV)
   * - DRC on the sampled 77 of 384 windows
     - none
     - none
   * - hold buffers (tree, global route)
     - 4,045, 1,920
     - 4,348, 641
   * - placed cells, cell area
     - 47,197, 6,556.9 um2
     - 46,076, 6,450.3 um2

.. list-table:: channel mouths at global route (y 80 to 100 um), demand over free tracks, route-03 then route-04
   :header-rows: 1

   * - layer
     - bank 0
     - bank 1
     - bank 2
     - bank 3
   * - M2
     - 41.7%, 37.9%
     - 62.4%, 69.7%
     - 69.1%, 67.0%
     - 61.0%, 56.2%
   * - M3
     - 54.5%, 51.0%
     - 72.4%, 74.6%
     - 80.8%, 77.9%
     - 66.0%, 60.7%
   * - M4
     - 23.5%, 18.3%
     - 48.7%, 53.6%
     - 57.6%, 52.2%
     - 45.0%, 42.4%
   * - M5
     - 38.4%, 30.9%
     - 62.3%, 61.9%
     - 74.5%, 70.1%
     - 55.4%, 52.0%
   * - M6
     - 11.3%, 13.1%
     - 41.5%, 42.1%
     - 50.0%, 43.8%
     - 31.9%, 32.8%
   * - M7
     - 18.0%, 17.2%
     - 37.9%, 38.8%
     - 52.9%, 52.4%
     - 28.1%, 19.6%

The clock mouths closed port skew and the setup misses on the drain inputs, and with them the capacitance miss and most of the slew. Three misses remain, each small:

- ``mdr_ready`` runs from the wake register ``u_clk.mdr_wake`` at (42.3, 96.9) um to its pin at the south end of the east edge, about 290 um of Manhattan distance. It had +11.5 ps at global route and lost 27.6 ps to detailed routing.
- The hold misses are scan shift paths from gated-branch registers to free-branch registers (``u_vec.vec_addr[31]`` to ``u_arb.age_q[4]``), whose clocks share only the root of the tree.
- The two worst slew pins hang from ``net9801``, a BUFx2 in the channel of bank 2 that drives loads in the channel of bank 0, 96 um across the macro row. The placer still puts some of one bank's logic in another bank's channel (97 ``u_bank0.wdata_q`` registers stand in the channel of bank 1). The rest are the 63 select pins of ``net8570`` at about 340 ps.

Two further weaknesses were found on this run. The SRAM clock of ``u_bank0.u_sram_hi`` was hung from the register tree, because the bank register nearest its clock pin was not in its channel, so that macro is not clocked ahead of its write registers and its inputs took 479 hold buffers. The static drop doubled with the sparser M6 straps, and stays under half the 3% limit.

What went unchecked: the deck ran on 77 of the die's 384 windows, so the DRC result is a sample. The kit has no antenna rules, and LVS traced the metal to the cells' pins without extracting devices. The configuration of commit b626778 listed no hand-off views, so the rebuilt check had nothing to judge in this run.
