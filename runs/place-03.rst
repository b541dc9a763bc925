Placement with copies of the vector head select
================================================

In place-02 the worst path was the single flop ``u_vec.head_q``, which selected between the two collector entries for all 784 bits of ``vop_src0`` to ``vop_src2`` and ``vop_ctl``. Its select tree took about 350 ps of the 611 ps that the 530 ps output budget leaves::

    Startpoint: u_vec.vec_head (rising edge-triggered flip-flop clocked by clk)
    Endpoint: vop_src1[83] (output port clocked by clk)
     118.6  118.6 v u_vec.vec_head/QN (SDFHx1_ASAP7_75t_L)
      66.3  184.9 v place9521/Y (BUFx6f_ASAP7_75t_L)
      63.6  248.5 v place9506/Y (BUFx2_ASAP7_75t_L)
      75.0  323.4 v place9501/Y (BUFx10_ASAP7_75t_L)
     145.2  468.6 v place9500/Y (BUFx5_ASAP7_75t_L)
      66.3  534.9 v _46328_/Y (AND2x2_ASAP7_75t_R)
      43.1  578.0 ^ _46329_/Y (AOI21x1_ASAP7_75t_R)
      38.9  616.9 ^ place4985/Y (BUFx6f_ASAP7_75t_L)
            -18.0   slack (VIOLATED)

Fix (00b5e9e): ``vec_collect`` keeps four copies of the head select, one for each output group, marked to survive synthesis. Path report of place-03 (``make report-place``, excerpt in ``place-03-paths.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - place-02
     - place-03
   * - worst setup slack
     - -18.0 ps
     - +28.9 ps (``vop_src1[30]``)
   * - TNS
     - -83.6 ps
     - 0
   * - arbiter loop, ``u_tile``/``u_arb`` to the bank registers
     - +590.7 ps
     - +611.5 ps
   * - arbiter loop back to its own registers
     - +474.3 ps
     - +515.5 ps
   * - ``iss_valid`` to the gate enable
     - +342.8 ps
     - +357.0 ps
   * - hold (not repaired before the tree)
     - -11.1 ps
     - -11.3 ps
   * - design area, macros included
     -
     - 17,094 um2, 47% of the core

The slack figures rest on ideal clocks and placement parasitics. The SRAM timing is the typical-only view derated by 10%, so every path through a macro is an estimate. With the clock tree built, the gate's own clock arrives early (58 ps against a mean register arrival of about 494 ps in a trial tree on place-02), which takes most of the gate enable's margin: the trial read -0.5 ps before repair and +1.1 ps after it. That trial is not a record of this commit and is repeated with the clock tree stage.

What was not run: clock tree, routing, extraction, hold repair and the sign-off timing. ``make early`` passed lock, taps, sdc, constrained and exceptions on the place-02 database.
