Hold buffers and the core clock tree of route-03
================================================

Route-03 (commit 5290706) carries 5,965 hold buffers, 434.9 um2 or 6.6% of its 6,556.9 um2 of standard cells. This record sorts them by the path each one serves and describes the tree of ``clk`` that sets the clock arrivals they were sized against. Every figure comes from route-03's databases and logs as the clean checkout left them, with the sign-off extraction of the routed database for each corner. Nothing in the flow was changed or rerun.

Timing was read with the corner's NLDM libraries (the three flavours of the platform's lists, plus ``fakeram_256x128.lib``), route-03's ``6_final.sdc`` and the corner's SPEF. That constraint file is the flow's own: ``scan_en`` is free, so shift paths are timed, and input hold is judged 20 ps tighter than sign-off judges it. Under it the worst hold slack at FF is -3.03 ps, the sign-off figure. A clock arrival below is the midpoint of the early and late rise arrival at the pin, which is also how the port budgets place their reference.

Hold buffers
------------

Repair named every hold buffer ``hold<n>``, and all of them are ``BUFx2_ASAP7_75t_R`` (0.0729 um2). The instance lists of the placed, clock-tree and global-route databases show where they came from. The repair after global routing reported fewer buffers than it left:

.. list-table::
   :header-rows: 1

   * - stage
     - log
     - new ``hold*`` cells in the database
   * - clock tree (``4_cts.odb``)
     - ``[INFO RSZ-0032] Inserted 4045 hold buffers.`` (2,107 endpoints)
     - 4,045
   * - global route (``5_1_grt.odb``)
     - ``[INFO RSZ-0032] Inserted 1500 hold buffers.`` (1,133 endpoints)
     - 1,920
   * - routed (``6_final.odb``)
     - none
     - 5,965 in all

The repair table's area column (+0.8% at global route) agrees with 1,920 buffers rather than 1,500. No other stage added buffers or delay cells that serve hold. Besides the tree itself, the clock-tree stage added 12 ``delaybuf_*_clk``, 3 ``wire*`` and the 8 ``clkbuf_sram_*`` buffers, and the global-route stage added the 1,017 ``wire*`` and ``load_slew*`` buffers of slew repair.

Each buffer was traced forward through buffers to its loads and back to its driver. A buffer whose path passes through logic, or whose loads are of more than one kind (1,578 of them), was classed by the start and end of the worst FF hold path through its output.

.. list-table::
   :header-rows: 1

   * - class
     - clock tree
     - global route
     - all
     - area (um2)
   * - (a) shift path, QN to SI
     - 928
     - 724
     - 1,652
     - 120.4
   * - (b) from input ports
     - 2,361
     - 772
     - 3,133
     - 228.4
   * - (c) SRAM inputs
     - 750
     - 287
     - 1,037
     - 75.6
   * - (d) register to register
     - 6
     - 137
     - 143
     - 10.4
   * - (e) other
     - 0
     - 0
     - 0
     - 0
   * - all
     - 4,045
     - 1,920
     - 5,965
     - 434.9

Inputs from ports
~~~~~~~~~~~~~~~~~

The largest class is held to the input budget. In the flow every ``clk`` input has a minimum delay of -20 ps against ``u_wb.vwb_pend_reg[6]/CLK``, the register that sat nearest the mean clock arrival when ``cts.tcl`` read the constraints again. At FF that pin's clock arrives at 266.7 ps, 2.8 ps after the mean of all registers (263.9 ps). A capturing register at the reference therefore sees its data 20 ps before its own clock edge plus the port-to-register delay, and that delay must also cover the register's hold time, the 8 ps hold uncertainty and the flow's 10 ps margin. The input buffer and a short wire do not, so nearly every input bit needs buffers whatever its clock skew. Registers clocked later than the reference need more.

.. list-table::
   :header-rows: 1

   * - ports
     - buffers
     - capturing registers
     - clock after the reference, mean
     - worst
   * - ``mdr_data``
     - 1,421
     - 507
     - 5.6 ps
     - 81.7 ps
   * - ``vwb_data``
     - 1,097
     - 365
     - 17.1 ps
     - 35.4 ps
   * - issue port (``iss_*``)
     - 465
     - 166
     - -3 to -7 ps
     - -3.0 ps
   * - ``scan_in``
     - 81
     - 11
     - 9.2 ps
     - 34.1 ps
   * - every other port, ring ports included
     - 69
     - 51
     -
     -

The write-back and drain registers (``u_wb.vwb_pend_data``, ``u_wb.mdr_pend_data``) take 2,518 of the 3,133 buffers, about three per bit. The issue registers are clocked up to 7 ps ahead of the reference and still take close to three per bit, which shows that the budget, not the skew, is the cause. To remove the class at its cause, the minimum input delay should be what the sending block really guarantees (its clock-to-output time and the wire to the pin) rather than the -20 ps guard against a reference at the mean. The drain registers' late clock (below) adds the rest and should be fixed in the tree.

Shift paths
~~~~~~~~~~~

The 1,652 shift buffers serve 1,160 launching and capturing pairs. Not one pair shares a leaf buffer, because ``scan_stitch.tcl`` orders each band by position and the clusters of the leaf buffers do not follow the bands. At FF the capturing clock (late) comes 44.4 ps after the launching clock (early) on average, with a range of -32.1 to 142.8 ps, against a clock-to-QN time of 31.5 ps. Between midpoints the skew averages only 5.0 ps, and 115 pairs are more than 20 ps apart (up to 99.2 ps), so most of the shortfall is the ±5% derate on the part of the tree the two clocks do not share. The sample below takes every 58th pair (FF, ps; the slack is the present SI hold slack with the buffers in place):

.. list-table::
   :header-rows: 1

   * - launching register
     - capturing register
     - launch clock, early
     - capture clock, late
     - difference
     - clock to QN
     - slack
     - buffers
   * - ``u_bank3.wdata_q[251]``
     - ``u_stage_b.row_q[1094]``
     - 228.9
     - 322.6
     - 93.7
     - 26.7
     - 19.6
     - 7
   * - ``u_wb.vwb_pend_data[66]``
     - ``u_wb.vwb_pend_data[53]``
     - 277.4
     - 315.7
     - 38.4
     - 29.0
     - 29.0
     - 2
   * - ``u_stage_b.row_q[255]``
     - ``u_stage_b.row_q[369]``
     - 237.7
     - 318.6
     - 80.9
     - 31.1
     - 3.1
     - 4
   * - ``u_bank2.wdata_q[67]``
     - ``u_bank2.wdata_q[52]``
     - 257.6
     - 373.1
     - 115.5
     - 31.0
     - 17.3
     - 8
   * - ``u_stage_b.row_q[248]``
     - ``u_vec.data_q[1255]``
     - 238.0
     - 279.7
     - 41.7
     - 32.3
     - 16.8
     - 1
   * - ``u_stage_a.row_q[293]``
     - ``u_stage_a.row_q[292]``
     - 236.1
     - 270.9
     - 34.8
     - 28.6
     - 21.2
     - 1
   * - ``u_vec.requested_q[2]``
     - ``u_vec.requested_q[3]``
     - 245.5
     - 280.0
     - 34.6
     - 36.0
     - 27.0
     - 1
   * - ``u_bank0.wdata_q[169]``
     - ``u_bank0.wdata_q[165]``
     - 265.8
     - 314.4
     - 48.6
     - 30.8
     - 12.9
     - 1
   * - ``u_wb.vwb_pend_data[141]``
     - ``u_bank0.wdata_q[169]``
     - 271.4
     - 308.3
     - 37.0
     - 29.1
     - 22.1
     - 1
   * - ``u_stage_b.row_q[987]``
     - ``u_stage_b.row_q[229]``
     - 237.4
     - 277.7
     - 40.3
     - 28.5
     - 15.4
     - 1
   * - ``u_bank0.wdata_q[128]``
     - ``u_bank0.wdata_q[136]``
     - 265.3
     - 310.0
     - 44.7
     - 31.8
     - 18.9
     - 1
   * - ``u_stage_a.row_q[471]``
     - ``u_stage_a.row_q[1495]``
     - 245.6
     - 287.5
     - 41.9
     - 28.4
     - 18.3
     - 1
   * - ``u_bank2.wdata_q[11]``
     - ``u_bank2.wdata_q[132]``
     - 319.2
     - 370.7
     - 51.5
     - 32.7
     - 12.2
     - 1
   * - ``u_stage_a.row_q[1016]``
     - ``u_stage_a.row_q[1008]``
     - 239.2
     - 277.7
     - 38.5
     - 28.5
     - 21.7
     - 1
   * - ``u_bank1.wdata_q[100]``
     - ``u_wb.vwb_pend_data[165]``
     - 239.9
     - 319.0
     - 79.0
     - 35.8
     - 22.4
     - 1
   * - ``u_stage_a.row_q[1233]``
     - ``u_stage_a.row_q[1239]``
     - 244.0
     - 287.5
     - 43.5
     - 31.8
     - 22.0
     - 1
   * - ``u_wb.mdr_pend_data[108]``
     - ``u_wb.mdr_pend_data[67]``
     - 232.5
     - 276.7
     - 44.2
     - 32.6
     - 23.4
     - 1
   * - ``u_stage_b.row_q[489]``
     - ``u_stage_b.row_q[1008]``
     - 239.3
     - 277.7
     - 38.5
     - 29.3
     - 24.0
     - 1
   * - ``u_stage_a.row_q[889]``
     - ``u_stage_a.row_q[891]``
     - 275.2
     - 316.7
     - 41.5
     - 29.7
     - 23.5
     - 1
   * - ``u_stage_a.row_q[316]``
     - ``u_stage_a.row_q[318]``
     - 237.5
     - 273.3
     - 35.8
     - 28.5
     - 24.2
     - 1

Pairs with several buffers are those between a bank channel and the region above or east of the macros (``u_bank3.wdata_q[251]`` to ``u_stage_b.row_q[1094]``), or inside bank 2, where the capturing leaf (``clknet_leaf_334_gclk``) hangs from ``clknet_5_5_0_gclk``. Stitching each chain in the order of the leaf buffers (all registers of one leaf in a run, then the next leaf under the same parent) would put most pairs on a shared leaf, where both the skew and the derated part of the tree are small.

SRAM inputs and register paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1,037 SRAM buffers lie between ``wdata_q`` and the macros' ``wd_in`` pins, 540 of them in bank 3. Each macro is clocked one buffer ahead of its bank registers by design (``cts.tcl``), 19.3 ps ahead of the register mean at FF on average, and the macro inputs need 50 ps of hold. The 143 register-to-register buffers feed ``wdata_q``, ``u_vec.ctl_q``, ``u_tile.ctl_q`` and ``u_vec.vec_addr``, nearly all from global-route repair.

Clock tree of ``clk``
---------------------

The port ``clk`` drives two branches. On the gated branch, two buffers lead to the clock gate ``u_clk.u_gate.u_icg``, whose output ``gclk`` runs through three long-wire buffers to the H-tree and its 353 leaf buffers. The builder treated the gate as a macro sink, put the 265 free-running registers on a net of their own (``clk_regs``), and balanced that branch against ``gclk`` with a chain of 12 delay buffers (``[INFO CTS-0036]  inserted 12 delay buffers``). The eight SRAM buffers hang from the level 3 nets of the H-tree. Every tree cell is ``BUFx24_ASAP7_75t_L`` except the gate and the long-wire buffers.

Mean arrival at each level's output (ps):

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - type
     - SS
     - TT
     - FF
   * - 1
     - ``clkbuf_0_clk``
     - BUFx24
     - 38.2
     - 27.4
     - 21.5
   * - 2
     - ``clkbuf_1_0__f_clk``
     - BUFx24
     - 62.3
     - 45.5
     - 36.3
   * - 3
     - ``u_clk.u_gate.u_icg`` (output ``gclk``)
     - ICGx1_ASAP7_75t_L
     - 96.9
     - 68.8
     - 53.4
   * - 4 to 6
     - ``wire11203``, ``wire11202``, ``wire11201``
     - BUFx6f (L, SL, SL)
     - 176.6
     - 126.6
     - 98.9
   * - 7
     - ``clkbuf_0_gclk``
     - BUFx24
     - 217.9
     - 159.2
     - 126.5
   * - 8
     - ``clkbuf_1_*_0_gclk`` (2)
     - BUFx24
     - 261.1
     - 194.5
     - 156.8
   * - 9
     - ``clkbuf_2_*_0_gclk`` (4)
     - BUFx24
     - 292.2
     - 218.7
     - 177.1
   * - 10
     - ``clkbuf_3_*_0_gclk`` (8)
     - BUFx24
     - 328.6
     - 247.1
     - 201.0
   * - 11
     - ``clkbuf_5_*_0_gclk`` (32)
     - BUFx24
     - 371.2
     - 280.2
     - 228.8
   * - 11
     - ``clkbuf_sram_*`` (8)
     - BUFx24
     - 379.9
     - 288.3
     - 236.2
   * - 12
     - ``clkbuf_leaf_*_gclk`` (353)
     - BUFx24
     - 418.8
     - 319.0
     - 262.6
   * - 1 to 12
     - ``delaybuf_0_clk`` to ``delaybuf_11_clk``
     - BUFx24
     - 302.7
     - 227.2
     - 185.2
   * - 13 to 14
     - ``clkbuf_regs_0_clk``, ``clkbuf_0_clk_regs``
     - BUFx24
     - 351.7
     - 264.1
     - 215.4
   * - 15
     - ``clkbuf_1_*__f_clk_regs`` (2)
     - BUFx24
     - 382.6
     - 287.2
     - 234.3
   * - 16
     - ``clkbuf_leaf_*_clk_regs`` (16)
     - BUFx24
     - 420.6
     - 317.5
     - 260.3

At SS the gate takes 34.5 ps and the three long-wire buffers with their 168 um of wire take 80 ps (97 to 177 ps). The H-tree below them takes 28 to 37 ps per level, and the wires between levels 3 to 11 ps. On the free branch each delay buffer adds 23.6 ps, 293 ps for the chain.

.. list-table::
   :header-rows: 1

   * - mean clock arrival (ps)
     - SS
     - TT
     - FF
   * - 6,807 registers on ``clk``
     - 420.2
     - 320.3
     - 263.9
   * - 6,542 registers on ``gclk``
     - 420.1
     - 320.3
     - 264.0
   * - 265 registers on ``clk_regs``
     - 421.8
     - 318.8
     - 261.7
   * - 3,357 port registers
     - 420.8
     - 320.6
     - 264.1
   * - 8 SRAM clock pins
     - 388.9
     - 296.9
     - 244.6

Port registers are those that reach a ``clk`` port through logic only. ``scan_en`` and the ring ports are left out. The count matches sign-off's 3,357. Their arrivals, against a limit of 58.8 ps either side of their mean:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest
     - latest
     - worst from the mean
     - registers over
   * - SS
     - 397.2
     - 507.5
     - +86.8 ps (``u_wb.mdr_pend_data[243]``)
     - 19
   * - TT
     - 300.1
     - 405.2
     - +84.6 ps (same register)
     - 19
   * - FF
     - 245.1
     - 348.4
     - +84.3 ps (same register)
     - 19

The 19 registers are the same at every corner. They hang from ``clknet_leaf_332_gclk`` to ``clknet_leaf_335_gclk``, four of the seven leaf buffers of ``clknet_5_5_0_gclk``.

Clock nets across the channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sink is placed by its cell's centre, and a dummy load counts as a sink. Channel b spans x from 19.96 + 51.44b to 37.96 + 51.44b for y up to 86.16 um, and anything higher is above the macros. These nets have sinks in two channels, or in a channel and above the macros:

.. list-table::
   :header-rows: 1

   * - net
     - driver at (um)
     - sinks
     - routed length (um)
   * - ``clknet_0_gclk``
     - (126.4, 83.0)
     - above 1, channel 1 1
     - 110.6
   * - ``clknet_1_0_0_gclk``
     - (86.5, 83.0)
     - above 1, channel 1 1
     - 41.2
   * - ``clknet_3_0_0_gclk``
     - (74.4, 70.3)
     - channel 0 1, channel 1 2, above 2
     - 111.4
   * - ``clknet_3_3_0_gclk``
     - (125.0, 90.1)
     - channel 2 3, channel 3 1, above 3
     - 141.1
   * - ``clknet_3_5_0_gclk``
     - (213.8, 77.9)
     - channel 3 1, above 2, east 2
     - 87.3
   * - ``clknet_5_1_0_gclk``
     - (74.4, 67.6)
     - channel 1 1 (dummy load), channel 0 7
     - 121.9
   * - ``clknet_5_2_0_gclk``
     - (64.4, 88.4)
     - channel 0 2, above 3
     - 53.3
   * - ``clknet_5_5_0_gclk``
     - (86.5, 56.0)
     - channel 1 1 (dummy load), channel 2 7
     - 188.9
   * - ``clknet_5_6_0_gclk``
     - (79.2, 83.3)
     - channel 1 7, above 3
     - 52.0
   * - ``clknet_5_13_0_gclk``
     - (141.6, 96.3)
     - channel 3 6, above 7
     - 81.0
   * - ``clknet_5_19_0_gclk``
     - (185.5, 74.4)
     - channel 3 6, above 1
     - 39.3
   * - ``clknet_5_22_0_gclk``
     - (195.9, 89.8)
     - channel 3 2, above 8
     - 52.3
   * - ``clknet_leaf_351_gclk``
     - (82.5, 42.5)
     - channel 1 8, channel 2 1
     - 103.0
   * - ``clknet_leaf_38_gclk``
     - (91.5, 89.2)
     - channel 1 1, above 15
     - 26.9
   * - ``clknet_leaf_40_gclk``
     - (76.7, 86.8)
     - channel 1 5, above 11
     - 22.5
   * - ``clknet_leaf_62_gclk``
     - (35.5, 89.8)
     - channel 0 2, above 11
     - 33.1
   * - ``clknet_leaf_212_gclk``
     - (187.6, 85.2)
     - channel 3 17, above 4
     - 21.2
   * - ``clknet_leaf_213_gclk``
     - (184.4, 87.1)
     - channel 3 5, above 17
     - 24.9
   * - ``clknet_leaf_248_gclk``
     - (178.1, 85.7)
     - channel 3 11, above 2
     - 21.7

The leaf nets with about 25 um of wire only straddle a channel mouth. The nets that cross a macro are ``clknet_5_5_0_gclk`` (132 um of it on M5 and 55 um on M6, all seven leaf buffers in channel 2 driven from channel 1), ``clknet_5_1_0_gclk``, ``clknet_leaf_351_gclk`` (it clocks ``u_bank0.wdata_q`` and ``u_bank1.wdata_q`` registers placed in channel 1 and ``u_bank2.wdata_q[5]`` in channel 2) and the level 3 nets that feed the SRAM buffers. No ``clk_regs`` net reaches a channel.

Commands
--------

``RESULTS`` (route-03's results folder) and ``PARASITICS`` (the folder of the sign-off SPEF files of the same database) were exported, and ``SCRATCH`` is a working folder. Every probe ran in a few minutes or less::

    for stage in 3_place 4_cts 5_1_grt 6_final; do
      DB=$RESULTS/$stage.odb OUT=$SCRATCH/cells_$stage.txt \
        openroad -threads 1 -exit -no_init -no_splash scripts/analysis/cells.tcl
    done
    LC_ALL=C join -v2 <(sort -k1,1 cells_3_place.txt) <(sort -k1,1 cells_4_cts.txt)   # and 4_cts against 5_1_grt
    DB=$RESULTS/6_final.odb OUT=$SCRATCH/tree_nets.txt \
      openroad -threads 1 -exit -no_init -no_splash scripts/analysis/clock_tree.tcl
    OUT=$SCRATCH/hold_classes.txt openroad -threads 4 -exit -no_init -no_splash scripts/analysis/hold_buffers.tcl
    CLASSES=$SCRATCH/hold_classes.txt OUT=$SCRATCH/scan_pairs.txt \
      openroad -threads 4 -exit -no_init -no_splash scripts/analysis/scan_pairs.tcl
    for corner in SS TT FF; do
      CORNER=$corner OUT=$SCRATCH/arrivals_$corner.txt \
        openroad -threads 4 -exit -no_init -no_splash scripts/analysis/clock_arrivals.tcl
    done
    tclsh scripts/analysis/summary.tcl $SCRATCH

The timing probes read the database through ``scripts/analysis/corner.tcl``. The level table was averaged from the ``cell`` rows of the arrival tables. The SS port-register figures reproduce sign-off's (mean 420.2 ps, ``u_wb.mdr_pend_data[243]`` at 507.5 ps, 19 registers over).

What went unchecked
-------------------

Classes were assigned at FF only, with the flow's constraints. A buffer that serves loads of two kinds (181 share a ``QN`` net between an ``SI`` pin and logic) counts once, in the class of its worst path. The split between skew and derate for the shift pairs was not worked out pair by pair, so the part that common-path pessimism removal recovers is not given. How many buffers each proposed fix would save was not tried, since that needs a rerun of the clock-tree stage. Why the global-route repair reported 1,500 buffers and left 1,920 was not traced in the repair code. Ring-clock registers and the ``ring_clk`` tree were not examined. The placement of ``u_bank0.wdata_q`` registers in the channel of bank 1 was seen but not followed up.

route-04 at the tree and at global route
----------------------------------------

Route-04 is the layout run of commit b626778, which gives each bank channel its own clock mouth (``flow/cts_prepare.tcl``), thins the M6 straps over the macros and places the head select at its loads. The figures below were read from its clock-tree database (``4_cts.odb`` with ``4_cts.sdc``) and its global-route database (``5_1_grt.odb`` with ``5_1_grt.sdc``) while detailed routing was still running. There is no extraction yet, so ``corner.tcl`` estimated the wires, from the placement for the tree and from the global route for ``5_1_grt.odb``, whose guides were loaded from the database. Route-03 (commit 5290706) was read at the same two stages in the same way, so each pair of columns compares like with like. Route-03 read this way at global route gives the same 19 port registers over the limit as its sign-off with extracted wires, and its hold buffers fall into the same classes within 21 per class.

The probes ran as for route-03, with the stage database and its constraints selected through ``DB`` and ``SDC``. The budgets' reference for the ``clk`` inputs in route-04's constraints is ``u_stage_a.row_q[1200]/CLK``.

Port registers and insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port registers are found as before. Route-04 has 3,356 of them and route-03 3,357, and nine registers differ between the two sets. Arrivals are in ps, and the limit is 58.8 ps either side of the port-register mean:

.. list-table::
   :header-rows: 1

   * - run and stage
     - corner
     - mean
     - earliest
     - latest
     - worst from the mean
     - over
   * - route-03, tree
     - SS
     - 455.7
     - 424.0
     - 504.7
     - +49.0 (``u_stage_b.row_q[840]``)
     - 0
   * - route-03, tree
     - TT
     - 354.9
     - 320.3
     - 402.9
     - +48.0 (``u_stage_b.row_q[842]``)
     - 0
   * - route-03, tree
     - FF
     - 298.9
     - 262.9
     - 347.9
     - +49.0 (``u_stage_b.row_q[842]``)
     - 0
   * - route-04, tree
     - SS
     - 472.6
     - 440.1
     - 539.0
     - +66.3 (``u_wb.vwb_pend_reg[3]``)
     - 23
   * - route-04, tree
     - TT
     - 367.2
     - 335.9
     - 430.9
     - +63.7 (same register)
     - 22
   * - route-04, tree
     - FF
     - 308.7
     - 275.0
     - 370.7
     - +62.0 (same register)
     - 14
   * - route-03, global route
     - SS
     - 457.4
     - 432.3
     - 543.6
     - +86.2 (``u_wb.mdr_pend_data[252]``)
     - 19
   * - route-03, global route
     - TT
     - 347.1
     - 325.8
     - 431.3
     - +84.1 (same register)
     - 19
   * - route-03, global route
     - FF
     - 285.4
     - 265.6
     - 369.4
     - +84.0 (same register)
     - 19
   * - route-04, global route
     - SS
     - 447.6
     - 431.3
     - 477.5
     - +29.8 (``u_stage_b.row_q[93]``)
     - 0
   * - route-04, global route
     - TT
     - 336.3
     - 321.7
     - 362.8
     - +26.5 (same register)
     - 0
   * - route-04, global route
     - FF
     - 273.9
     - 260.3
     - 298.3
     - +24.3 (same register)
     - 0

At global route, route-04's port registers span 46.2 ps at SS where route-03's spanned 111.3 ps, and none is over the limit at any corner. The earliest register hangs from the mouth of channel 0 and the latest from the mouth of channel 3. At the tree the placement estimate makes six leaf buffers of the register tree late (``clknet_leaf_0_gclk_regs`` to ``clknet_leaf_3_gclk_regs``, ``clknet_leaf_37_gclk_regs`` and ``clknet_leaf_38_gclk_regs``, above the macros at x 21 to 56 um). They are driven from ``clkbuf_5_1__f_gclk_regs`` and ``clkbuf_5_3__f_gclk_regs`` near x 83 um, and their 102 registers come 63 ps after the register mean at SS under the placement estimate but only 18 ps after it under the global-route estimate. All the tree-stage registers over the limit are among them.

Mean clock arrival (ps):

.. list-table::
   :header-rows: 1

   * - run and stage
     - 6,807 registers on ``clk``, SS
     - TT
     - FF
     - 8 SRAM clock pins, SS
     - TT
     - FF
   * - route-03, tree
     - 457.3
     - 356.6
     - 300.6
     - 415.0
     - 322.9
     - 271.6
   * - route-04, tree
     - 471.6
     - 365.8
     - 307.0
     - 441.5
     - 340.7
     - 285.1
   * - route-03, global route
     - 457.9
     - 347.7
     - 286.0
     - 423.8
     - 322.3
     - 265.2
   * - route-04, global route
     - 449.7
     - 337.7
     - 275.1
     - 432.2
     - 325.2
     - 265.1

At global route in route-04 (SS), the 4,945 registers of the register tree average 445.8 ps, the 265 free-running registers 460.2 ps, and the mouths 434.4 (channel 0, 338 registers), 460.9 (channel 1, 408), 464.6 (channel 2, 292) and 472.3 ps (channel 3, 559).

Clock nets across the channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The definition is the one used for route-03. In route-04, no clock net has sinks in two channels, at the tree or at global route, and no net in a channel reaches east of the macros. Four leaf nets of the mouths have sinks in a channel and one above it:

.. list-table::
   :header-rows: 1

   * - net
     - driver at (um)
     - sinks
     - global-route length (um)
   * - ``clknet_leaf_5_gclk_mouth_3``
     - (178.5, 81.7)
     - channel 3 25, above 1 (``u_stage_b.row_q[600]``)
     - 41.0
   * - ``clknet_leaf_6_gclk_mouth_3``
     - (180.7, 77.9)
     - channel 3 27, above 1 (``u_stage_b.row_q[93]``)
     - 51.9
   * - ``clknet_leaf_7_gclk_mouth_3``
     - (183.1, 80.1)
     - channel 3 27, above 1 (``u_stage_b.row_q[353]``)
     - 46.2
   * - ``clknet_leaf_8_gclk_mouth_1``
     - (84.6, 83.0)
     - channel 1 23, above 1 (``u_vec.data_q[267]``)
     - 47.9

Each of the four registers sits in the row that starts at y 86.13 um, across the macro tops at 86.16 um. ``cts_prepare.tcl`` selects channel registers by their origin, so they were hung on the mouth, while their centres fall 0.1 um above the macros. None of these nets crosses a macro. Route-03 had 19 such nets at each of the two stages, ``clknet_5_5_0_gclk`` among them (209.8 um at global route).

Tree levels
~~~~~~~~~~~

The builder now sees three clock nets below the gate. ``gclk_regs`` carries the 4,945 registers outside the channels, and ``gclk`` itself carries the four mouth buffers, which it treats as macro sinks (``Clock net "gclk" for macros has 4 sinks``). The SRAM buffers of ``cts.tcl`` hang from ``clknet_0_gclk_mouth_*``, one level below the mouths, except ``clkbuf_sram_u_bank0_u_sram_hi``, which hangs from ``clknet_4_1_0_gclk_regs`` because the nearest bank-0 register to that macro's clock pin is ``u_bank0.we_q`` above the macros. The log reports ``[INFO CTS-0036]  inserted 16 delay buffers``. Thirteen of them (``delaybuf_3_clk`` to ``delaybuf_15_clk``) form the chain on the free branch, one more than in route-03, and three (``delaybuf_2_clk`` on the way to the mouths, ``delaybuf_0_clk`` and ``delaybuf_1_clk`` before the mouths of channels 1 and 2) balance the mouths. Each chain buffer adds about 24.5 ps at SS, 317 ps for the chain at the tree and 322 ps at global route.

Mean arrival at each level's output, route-04 at SS (ps):

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - tree
     - global route
   * - 1
     - ``clkbuf_0_clk``
     - 38.9
     - 39.3
   * - 2
     - ``clkbuf_1_0__f_clk``
     - 63.0
     - 63.7
   * - 3
     - ``u_clk.u_gate.u_icg`` (output ``gclk``)
     - 104.4
     - 112.1
   * - 4 to 6
     - ``wire11211``, ``wire11210``, ``wire11209``
     - 208.7
     - 206.3
   * - 7
     - ``clkbuf_regs_1_clk`` (output ``gclk_regs``)
     - 243.1
     - 236.5
   * - 8
     - ``clkbuf_0_gclk_regs``
     - 268.1
     - 263.0
   * - 9
     - ``clkbuf_1_*_0_gclk_regs`` (2)
     - 308.7
     - 296.7
   * - 10
     - ``clkbuf_2_*_0_gclk_regs`` (4)
     - 353.6
     - 333.3
   * - 11
     - ``clkbuf_4_*_0_gclk_regs`` (16)
     - 398.6
     - 370.2
   * - 12
     - ``clkbuf_5_*__f_gclk_regs`` (32)
     - 436.3
     - 404.7
   * - 13
     - ``clkbuf_leaf_*_gclk_regs`` (252)
     - 476.8
     - 444.0
   * - 7
     - ``delaybuf_2_clk``
     - 238.9
     - 235.8
   * - 8
     - ``clkbuf_0_gclk``
     - 266.0
     - 264.2
   * - 9
     - ``clkbuf_1_*_0_gclk`` (2)
     - 303.5
     - 303.1
   * - 10
     - ``clkbuf_mouth_gclk_0`` and ``_3``
     - 343.7
     - 342.1
   * - 10 to 11
     - ``delaybuf_0_clk`` and ``delaybuf_1_clk``, then ``clkbuf_mouth_gclk_1`` and ``_2``
     - 355.2
     - 358.3
   * - 11 to 12
     - ``clkbuf_0_gclk_mouth_*`` (4)
     - 383.2
     - 381.6
   * - 12 to 13
     - ``clkbuf_1_*__f_gclk_mouth_*`` (8)
     - 418.7
     - 417.1
   * - 13 to 14
     - ``clkbuf_leaf_*_gclk_mouth_*`` (70)
     - 456.9
     - 456.9
   * - 12 to 13
     - ``clkbuf_sram_*`` on the mouths (7)
     - 424.6
     - 420.3
   * - 12
     - ``clkbuf_sram_u_bank0_u_sram_hi``
     - 486.9
     - 425.4
   * - 1 to 13
     - ``delaybuf_3_clk`` to ``delaybuf_15_clk``
     - 327.3
     - 332.7
   * - 14 to 15
     - ``clkbuf_regs_0_clk``, ``clkbuf_0_clk_regs``
     - 376.7
     - 382.7
   * - 16
     - ``clkbuf_1_*__f_clk_regs`` (2)
     - 409.2
     - 415.3
   * - 17
     - ``clkbuf_leaf_*_clk_regs`` (17)
     - 454.9
     - 458.0

The mouth subtrees are three buffers deep against six on the register tree, but they start three or four levels further down, so at global route the mouth leaves end 13 ps after the register-tree leaves (456.9 against 444.0 ps). Every tree cell is ``BUFx24_ASAP7_75t_L`` apart from the gate and the long-wire buffers.

Hold buffers
~~~~~~~~~~~~

The repair at the tree reported ``[INFO RSZ-0046] Found 2510 endpoints with hold violations.`` and ``[INFO RSZ-0032] Inserted 4348 hold buffers.``, and the one at global route ``[INFO RSZ-0046] Found 519 endpoints with hold violations.`` and ``[INFO RSZ-0032] Inserted 641 hold buffers.``. The instance lists agree. ``4_cts.odb`` has 4,348 ``hold*`` cells more than ``3_place.odb``, and ``5_1_grt.odb`` has 641 more than ``4_cts.odb``, so the gap route-03 showed at global route is gone. The other new cells at the tree are 433 tree buffers (the four mouths and eight SRAM buffers among them), 16 delay buffers, 3 long-wire buffers and 293 dummy loads, and at global route 910 ``wire*`` and ``load_slew*`` buffers of slew repair.

The classes come from ``hold_buffers.tcl`` on ``5_1_grt.odb``. Route-03's columns are those of its sign-off classification above:

.. list-table::
   :header-rows: 1

   * - class
     - route-03, tree
     - route-03, global route
     - route-03, all
     - route-04, tree
     - route-04, global route
     - route-04, all
   * - (a) shift path, QN to SI
     - 928
     - 724
     - 1,652
     - 873
     - 205
     - 1,078
   * - (b) from input ports
     - 2,361
     - 772
     - 3,133
     - 2,189
     - 433
     - 2,622
   * - (c) SRAM inputs
     - 750
     - 287
     - 1,037
     - 1,226
     - 2
     - 1,228
   * - (d) register to register
     - 6
     - 137
     - 143
     - 60
     - 1
     - 61
   * - (e) other
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - all
     - 4,045
     - 1,920
     - 5,965
     - 4,348
     - 641
     - 4,989
   * - area (um2)
     -
     -
     - 434.9
     -
     -
     - 363.7

Route-04 carries 976 fewer hold buffers than route-03 at the same stage, with fewer shift, input and register buffers and more SRAM buffers. Of the 1,228 SRAM buffers, 479 serve ``u_bank0.u_sram_hi``, and each of the other macros takes 75 to 127. That macro's clock comes from the register tree at 270.1 ps at FF. The 128 ``u_bank0.wdata_q`` registers that write it hang from the mouth of channel 0 (58 registers, 263.6 ps on average) and from the mouth of channel 1 (70 registers, 278.0 ps), so the macro is not clocked ahead of them as ``cts.tcl`` intends. Altogether 97 of the ``u_bank0.wdata_q`` registers sit in channel 1. Among the inputs, ``vwb_data`` takes 542 buffers (1,097 in route-03) and ``mdr_data`` 1,349 (1,421). The issue registers now come 13 to 19 ps after the reference instead of 3 to 7 ps before it, and the issue ports take 571 buffers (465).

The 1,078 shift buffers serve 930 launching and capturing pairs, against 1,160 in route-03. Between midpoints their clocks are 1.7 ps apart on average (-33.2 to 33.7 ps), and 10 pairs are more than 20 ps apart, where route-03 had 115. The late capture clock still comes 39.8 ps after the early launch clock on average, so the derate on the unshared part of the tree remains the main cause. No pair shares a leaf buffer, as in route-03, since the chains are stitched as before.

Congestion at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/congestion_map.tcl`` and ``scripts/congestion_picture.py`` were run on route-04's ``5_1_grt.odb`` and ``route.guide``. The picture is ``build/congestion/route-04/apricot_congestion_m6.png``. M6 use in percent of the free tracks:

.. list-table::
   :header-rows: 1

   * - M6
     - route-03 mean
     - route-04 mean
     - route-03 max
     - route-04 max
     - route-03 over 100%
     - route-04 over 100%
     - route-03 used with no free track
     - route-04 used with no free track
   * - macro row (y below 88 um)
     - 25.4
     - 26.3
     - 300.0
     - 400.0
     - 136 of 63,364 gcells
     - 106 of 64,219 gcells
     - 124
     - 112
   * - above
     - 13.8
     - 13.7
     - 133.3
     - 166.7
     - 19 of 50,078
     - 23 of 50,078
     - 196
     - 183

With the sparser straps, 855 more gcells of the macro row have free M6 tracks. Channel mouths (y 80 to 100 um), demand over free tracks, the worst gcell, and gcells with demand but no free track, route-03 then route-04:

.. list-table::
   :header-rows: 1

   * - layer
     - channel 0
     - channel 1
     - channel 2
     - channel 3
   * - M2
     - 41.7% 146% 0, 37.9% 169% 0
     - 62.4% 162% 0, 69.7% 150% 0
     - 69.1% 154% 0, 67.0% 150% 0
     - 61.0% 131% 0, 56.2% 131% 0
   * - M3
     - 54.5% 112% 0, 51.0% 106% 0
     - 72.4% 125% 0, 74.6% 125% 0
     - 80.8% 119% 0, 77.9% 120% 0
     - 66.0% 112% 0, 60.7% 112% 0
   * - M4
     - 23.5% 83% 0, 18.3% 83% 0
     - 48.7% 108% 0, 53.6% 108% 0
     - 57.6% 125% 0, 52.2% 108% 0
     - 45.0% 92% 0, 42.4% 92% 0
   * - M5
     - 38.4% 120% 0, 30.9% 140% 0
     - 62.3% 114% 0, 61.9% 114% 0
     - 74.5% 120% 0, 70.1% 120% 0
     - 55.4% 125% 0, 52.0% 114% 0
   * - M6
     - 11.3% 200% 11, 13.1% 100% 0
     - 41.5% 300% 10, 42.1% 200% 21
     - 50.0% 300% 27, 43.8% 300% 18
     - 31.9% 133% 5, 32.8% 100% 4
   * - M7
     - 18.0% 100% 0, 17.2% 83% 0
     - 37.9% 100% 0, 38.8% 88% 0
     - 52.9% 112% 0, 52.4% 100% 0
     - 28.1% 100% 0, 19.6% 100% 1

Commands
~~~~~~~~

``RESULTS`` is route-04's results folder and ``SCRATCH`` a working folder with one subfolder a stage::

    for stage in 3_place 4_cts 5_1_grt; do
      DB=$RESULTS/$stage.odb OUT=$SCRATCH/cells_$stage.txt \
        openroad -threads 1 -exit -no_init -no_splash scripts/analysis/cells.tcl
    done
    for stage in 4_cts 5_1_grt; do
      DB=$RESULTS/$stage.odb OUT=$SCRATCH/$stage/tree_nets.txt \
        openroad -threads 1 -exit -no_init -no_splash scripts/analysis/clock_tree.tcl
      for corner in SS TT FF; do
        CORNER=$corner DB=$RESULTS/$stage.odb SDC=$RESULTS/$stage.sdc OUT=$SCRATCH/$stage/arrivals_$corner.txt \
          openroad -threads 4 -exit -no_init -no_splash scripts/analysis/clock_arrivals.tcl
      done
    done
    DB=$RESULTS/5_1_grt.odb SDC=$RESULTS/5_1_grt.sdc OUT=$SCRATCH/5_1_grt/hold_classes.txt \
      openroad -threads 4 -exit -no_init -no_splash scripts/analysis/hold_buffers.tcl
    CLASSES=$SCRATCH/5_1_grt/hold_classes.txt DB=$RESULTS/5_1_grt.odb SDC=$RESULTS/5_1_grt.sdc \
      OUT=$SCRATCH/5_1_grt/scan_pairs.txt openroad -threads 4 -exit -no_init -no_splash scripts/analysis/scan_pairs.tcl
    REFERENCE='u_stage_a.row_q[1200]' tclsh scripts/analysis/summary.tcl $SCRATCH/5_1_grt
    CONGESTION_ODB=$RESULTS/5_1_grt.odb CONGESTION_OUT=build/congestion/route-04 \
      openroad -exit -no_init -no_splash -threads 4 scripts/congestion_map.tcl
    $PYTHON_EXE scripts/congestion_picture.py build/congestion/route-04/grid.txt $RESULTS/route.guide M6 \
      build/congestion/route-04/apricot_congestion_m6.png

Route-03's two stages were read with the same commands from its own results folder. ``summary.tcl`` now also prints the worst port register, the SRAM pins' mean and the tree cells by level, which gave the level table, and it leaves out shift pairs with a ring register (one in route-04). ``clock_tree.tcl`` takes the length of a net from its detailed route, else from its global route, else from the box of its pins. Without ``PARASITICS``, ``corner.tcl`` logs which estimate it used (``wires estimated from the global_routing`` on both ``5_1_grt.odb`` databases).

What went unchecked
~~~~~~~~~~~~~~~~~~~

All route-04 figures rest on estimated wires, and none has been checked against extraction, which waits for the routed database. Route-03's tree-stage figures show how far a placement estimate can be from the routed result, since at the tree they put no port register over the limit and sign-off found 19. Route-04's hold buffers were classed at global route, route-03's at sign-off, with FF and the flow's constraints in both. Detailed routing may add or remove buffers. The M6 picture was made but the M7 one was not. The two register sets behind the 3,356 and 3,357 port registers were not traced. Whether hanging ``clkbuf_sram_u_bank0_u_sram_hi`` from the mouth of channel 0 would remove most of its 479 buffers was not tried.

Routed database of the release 1.2 rebuild
------------------------------------------

The rebuild of commit 96881f2 from an empty build folder on 14 threads routed route-04's layout again. ``hold_buffers.tcl`` on its routed database before the repair passes, at FF with the flow's constraints and the flow's extraction (``base/6_final.spef``), classes the same 4,989 buffers as route-04's global route, within a few in each class:

.. list-table::
   :header-rows: 1

   * - class
     - route-04, global route
     - rebuild, routed
   * - (a) shift path, QN to SI
     - 1,078
     - 1,067
   * - (b) from input ports
     - 2,622
     - 2,622
   * - (c) SRAM inputs
     - 1,228
     - 1,237
   * - (d) register to register
     - 61
     - 63
   * - (e) other
     - 0
     - 0

The two repair passes of eco-05b add 8 hold buffers, which were not classed here.
