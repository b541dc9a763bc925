Clock tree with the SRAM clock pins on the register tree
========================================================

The SRAM clock pins are taken off the tree before clock tree synthesis (``flow/cts_prepare.tcl``), so that the tree builder does not give the eight macros a tree of their own, and are joined to the register tree afterwards (``flow/cts.tcl``). Three ways of joining them were tried on the same placement, each followed by the flow's setup and hold repair at both corners with a hold margin of 10 ps. The first two placements differ only in ``hold_q``'s input logic (commits f2a6920 and 327281f), which does not touch the tree.

.. list-table::
   :header-rows: 1

   * - trial
     - SRAM clock pin
     - hold endpoints before repair
     - worst hold before repair
     - hold buffers
   * - cts-01a (f2a6920)
     - on the net one buffer level above the nearest bank register's leaf buffer
     - 2,157
     - -82.7 ps (``u_bank1.wdata_q[62]/SI``)
     - 5,094
   * - cts-01b (327281f)
     - a buffer of its own, driven from that same net
     - 2,489
     - -82.8 ps (``u_bank3.u_sram_lo.u_macro/wd_in[107]``)
     - 6,092
   * - cts-01c (327281f, then the constraints read with wires estimated)
     - a buffer of its own, driven from the net two levels above the register
     - 2,075
     - -64.0 ps (``u_iss.mq_entry[0][11]/SI``)
     - 3,177

In cts-01a the macro's 25 fF clock pin loaded a net that also drives 17 leaf buffers. The registers below those nets arrived up to 70 ps later than the rest at the fast corner (322 ps against 245 to 265 ps), and the shift paths crossing into those subtrees missed hold. In cts-01b the tree stayed even, but the macro clock then arrived with its bank registers, and the 50 ps hold of every macro input missed by up to 83 ps. In cts-01c the macro clock leads its bank registers by two buffer levels (about 95 ps at the slow corner, for example 373 ps at ``u_bank0.u_sram_hi.u_macro/clk`` against 469 ps at ``u_bank0.row_q[0]/CLK``), the macro inputs need no delay cells, and the read path gains the same time.

Register clock arrivals in cts-01c at the slow corner: mean 431.5 ps, 10th to 90th percentile 415 to 445 ps, extremes 385 and 472 ps. The datapath gate's clock pin is at 58 ps, two root buffers below the ``clk`` pin, and the free branch reaches the mean through a chain of twelve delay buffers ahead of its own tree. ``ring_clk`` arrives at 69 to 71 ps.

A second fault showed in the first cts-01c run. The port budgets name the register nearest the mean clock arrival as their reference, and that register is chosen when the constraints are read. ``flow/cts.tcl`` read them before estimating the wires, so it chose ``u_vec.data_q[1406]``, about 50 ps after the mean once wires were counted. Inputs then looked 50 ps late (``mop_ready`` to ``u_tile.g_stream[0].credit_q[1]`` at -26.0 ps) and outputs 50 ps early. The wires are now estimated first, and the reference is ``u_vec.data_q[229]``. After repair the worst setup slack was +17.9 ps and the worst hold slack +2.6 ps (``make report-place`` script on ``4_cts.odb``, placement parasitics).

The hold margin, the SRAM figures and these slacks rest on placement parasitics and the SRAM's typical-only view.
