Placement with the gate enable from hold_q
==========================================

Finding D2 of the Design review took ``iss_valid`` off the clock gate (commit bfd6f2f), and finding D3 made the ring's reload request a level. This run places that RTL with unchanged flow settings. Path report from ``make report-place`` (excerpt in ``place-04-paths.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - place-03
     - place-04
   * - worst setup slack
     - +28.9 ps
     - +32.5 ps (``vop_src1[29]``)
   * - TNS
     - 0
     - 0
   * - arbiter loop, ``u_tile``/``u_arb`` to the bank registers
     - +611.5 ps
     - +523.3 ps (``u_tile.addr_a[1]`` to ``u_bank3.row_q[0]``)
   * - arbiter loop back to its own registers
     - +515.5 ps
     - +466.2 ps
   * - into the gate enable pin
     - +357.0 ps from ``iss_valid``
     - +924.7 ps from ``hold_q`` (netlist name ``u_clk.gate_enable``)
   * - ``iss_valid`` to its worst endpoint
     - the gate enable
     - +89.5 ps, the D pin of ``hold_q``
   * - hold (not repaired before the tree)
     - -11.3 ps
     - -11.3 ps
   * - design area, macros included
     - 17,094 um2
     - 17,080 um2, 47% of the core

The gate enable now starts at a register, so the early clock of the gate (about 436 ps ahead of the mean register arrival in the place-02 trial tree) leaves it about 490 ps. The ``iss_valid`` path ends at an ordinary free-branch register, whose clock arrives at the mean, so the port budget applies to it unchanged. Its +89.5 ps is thin because synthesis folded ``iss_valid`` deep into the OR of the wake terms (three AND5/AND4 levels). Timing repair after the clock tree can restructure it, and if not, the RTL can OR ``iss_valid`` in last.

Ideal clocks and placement parasitics, as in place-03. The SRAM figures rest on its typical-only view. Clock tree, routing and sign-off timing were not run.
