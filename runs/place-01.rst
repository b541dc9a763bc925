Placement of the first depth 3 netlist
=======================================

The first full placement at 850 MHz missed the placement target of -59 ps by a wide margin.

.. list-table::
   :header-rows: 1

   * - run
     - worst setup slack
     - violating endpoints
     - TNS
   * - place-01 (RTL before a78c412)
     - -110.0 ps (``mdr_valid`` to ``u_wb.mdr_data_q``)
     - 280
     - -13,024 ps
   * - place-02 (a78c412)
     - -18.0 ps (``u_vec.head_q`` to ``vop_src1``)
     - 14
     - -83.6 ps

The failing path of place-01, from the path report of the placed database::

    Startpoint: mdr_valid (input port clocked by clk)
    Endpoint: u_wb.mdr_pend_data[89] (rising edge-triggered flip-flop clocked by clk)
     590.0  590.0 ^ input external delay
      38.4  639.6 ^ wire4250/Y (BUFx16f_ASAP7_75t_R)
     100.0  739.6 ^ place10522/Y (BUFx6f_ASAP7_75t_L)
     117.9  857.5 ^ _59649_/Y (AND3x4_ASAP7_75t_R)
     100.0  957.4 ^ place8880/Y (BUFx3_ASAP7_75t_L)
     126.6 1084.1 ^ place8876/Y (BUFx2_ASAP7_75t_L)
      91.7 1175.8 ^ _60176_/Y (AND2x2_ASAP7_75t_R)
      45.9 1221.7 ^ _60177_/Y (AO21x1_ASAP7_75t_R)
           -110.0   slack (VIOLATED)

The handshake ``mdr_valid & mdr_ready`` enabled all 266 bits of the drain input register. After the 590 ps input delay and the uncertainty, 522 ps remain, and the buffer tree that spreads one late bit to 266 enables takes more than that. ``mop_ready`` had the same shape in the staging buffers, where the pop selected shift or hold for every row (-87.3 ps in one placement).

Fix (a78c412): the write-back input registers load whenever ``vwb_ready`` or ``mdr_ready`` is high, which is built from registers, and the valid input only sets the pending flag. A staging half shifts one cycle after its pop, from a register, so ``mop_ready`` reaches only control flops. place-02 met the placement target with -18.0 ps, which is the vector collector's head select (place-03).
