Integration notes
=================

Apricot-OSU is placed once in every 8-lane slice of a SIMD as the hard block ``apricot``, a rectangle of 239.76 x 159.84 um that holds the eight register-file macros. Its ports work on ``clk`` at 850 MHz, except the configuration ring, which works on ``ring_clk``. The ports and their behavior are specified in the Interface document and the design in the Specification. The block is not signed off yet. Its layout has been routed and streamed to GDS (route-02), and the misses of its sign-off run are listed in the pending list of the repository.

Deliverables
------------

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - status
   * - GDS
     - full layout with the macros
     - built (route-03); not signed off
   * - abstract (LEF)
     - outline, signal pins on M4 and M5, supply pins on M9, routing blockages
     - written by ``make views`` from route-03's database (``SIGNOFF_VARIANT=base``); not signed off
   * - Liberty
     - timing model of the ports at the slow and fast corners, each written in a session of its own
     - written by ``make views`` from route-03's database (``SIGNOFF_VARIANT=base``); not signed off
   * - netlist
     - gate-level Verilog with the scan chains stitched
     - built (route-03); not signed off
   * - SPEF
     - parasitics of the routed block
     - built (route-03); not signed off
   * - SDC
     - constraints by mode, ``func`` and ``shift``
     - The block constraints exist and drive the flow. The hand-off copy comes with the final database.

Every view but the constraints comes from the routed database. The views of route-03 are not signed off. Each Liberty view was written in a session of its own, from the final constraints without ``set_driving_cell``, so its arcs start at the ports. The clock-to-output time of ``mop_valid`` at the smallest load reads 585.9 ps in the slow view and 370.0 ps in the fast one, clock latency included.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - ``func``
     - 1.176 ns (850 MHz)
     - 35.3 ps
     - 8 ps
   * - ``ring_clk``
     - ``func``
     - 10 ns, asynchronous to ``clk``
     - 300 ps
     - 8 ps
   * - both
     - ``shift``
     - 10 ns
     - 300 ps
     - 8 ps

The block needs no phase relation between the two clocks. Every crossing is inside the block and passes a two-flop synchronizer. ``clk`` enters on the west edge beside ``iss_valid``, where the root gate of the datapath clock stands.

Port budgets
------------

The external delay of an interface is the part of the cycle that belongs to the compute unit. An input may reach its pin that long after the clock edge, and an output leaves its pin no later than that long before the next edge. Both count from the mean arrival of the clock at the block's registers, so the block's insertion delay belongs to neither side. The Liberty model will give that arrival once the clock tree is built. One interface has the same figure for its inputs and its outputs.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - clock
     - external delay in ``func``
   * - issue
     - ``iss_*``
     - ``clk``
     - 470 ps
   * - vector ALU
     - ``vop_*``
     - ``clk``
     - 530 ps
   * - vector write-back
     - ``vwb_*``
     - ``clk``
     - 590 ps
   * - matrix core
     - ``mop_*``
     - ``clk``
     - 640 ps
   * - matrix drain
     - ``mdr_*``
     - ``clk``
     - 590 ps
   * - core reset and scan
     - ``rst_n``, ``scan_en``, ``scan_in`` and ``scan_out`` 0 to 10
     - ``clk``
     - 40% of the period, 470 ps
   * - ring, ring reset and scan
     - ``ring_*``, ``ring_rst_n``, ``scan_in`` and ``scan_out`` 11
     - ``ring_clk``
     - 40% of the period, 4,000 ps

In ``shift`` every port has 4,000 ps against 10 ns. Every input is assumed to be driven by a BUFx4_ASAP7_75t_R, and every output to drive 5 fF. A weaker driver or a larger load must be timed again. Every output depends on registers only, through at most one AND gate or one 2 to 1 select, and no input reaches an output in the same cycle.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces, from south or west
     - pins
     - layer
     - span
   * - west
     - scan, ``iss_``, ``clk`` beside ``iss_valid``, ``rst_n``, ``ring_rst_n``, ``ring_clk``, ``ring_``
     - 148
     - M4
     - 90.2 to 157.8 um above the south edge
   * - north
     - ``vwb_``, then ``vop_`` with the three sources interleaved by bit
     - 1,054
     - M5
     - 2.0 to 237.8 um from the west edge
   * - east
     - ``mdr_``, then ``mop_`` with A and B interleaved by bit
     - 793
     - M4
     - 2.0 to 157.8 um above the south edge
   * - south
     - none
     - 0
     -
     -

The pins are fixed and spread evenly over each span. The west pins start above the macro row, which blocks M1 to M4 along the lower west edge.

Power
-----

``VDD`` and ``VSS`` are the block's M9 straps, in pairs 1.6 um wide at a 20 um pitch, running north to south. The block routes its signals on M1 to M7 and uses M8 and M9 only for its grid, so it offers the compute unit no routing across it.

Static IR drop within the block must stay within 3% of 0.63 V (18.9 mV) on each rail, from its M9 pins, with each macro drawing 3 mW. The drops of the levels add, so the compute unit's grid must hold its own drop to these pins within its share of the chip's limit. In route-03 the block's own drop was 0.73% (5.1 mV).

Resets
------

Both resets are active low and synchronous to their own clocks, and a reset of one domain leaves the other running. One edge that samples a reset low is enough, and the clock must run while it is asserted.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - effect seen at the ports
   * - ``rst_n``
     - ``iss_ready``, ``vwb_ready``, ``mdr_ready``, ``mop_valid`` and ``vop_valid`` are low from the first edge that samples it low until the first edge after the edge that samples it high, so the first transfer can take place at the second edge after release. Work in flight is dropped and the register file is kept. The delivery counters restart at zero, and the configuration returns to its defaults and is reloaded from the ring.
   * - ``ring_rst_n``
     - ``ring_out_valid`` is low and arriving frames are dropped over the same span of ``ring_clk`` edges. The ring registers return to their defaults and are sent to the core. Traffic on the core ports continues.

Scan
----

Full scan uses 12 chains, from ``scan_in[k]`` to ``scan_out[k]``, with one ``scan_en`` for all of them. Chains 0 to 10 hold the ``clk`` registers, 618 or 619 each, and chain 11 holds the 52 ``ring_clk`` registers (place-03). Every stage of a chain inverts, because the scan flop has only an inverted output, and the flow records the order of every chain with the placed design. Shift runs with both clocks at 10 ns. ``scan_en`` opens the datapath clock gate and disables the macros.

``scan_en`` must be low in functional operation. On leaving shift, a core and a ring reset are both required before functional use, and the register file contents are undefined.

Configuration ring
------------------

The slices of a ring are chained from ``ring_out_*`` of one to ``ring_in_*`` of the next. Each slice registers a frame and passes it on one ``ring_clk`` cycle later, so a frame takes one ring cycle per slice, and the ring has no back-pressure. A frame that enters a slice with hop count ``h`` is executed ``h`` slices further on, or by that slice itself when ``h`` is 0, and then travels on, marked done. The 4-bit hop count therefore reaches 16 slices, which is the number of slices in a compute unit. The frame format is given in the Interface document, section Configuration ring.

.. list-table::
   :header-rows: 1

   * - addr
     - register
     - default
     - meaning
   * - 0
     - ``CTRL``
     - 0x00
     - ``CLK_ON`` 0, the datapath clock stops when the block is idle
   * - 1
     - ``AGE``
     - 0x03
     - ``AGE_LIMIT`` 3, cycles a vector or write-back request waits before it takes priority over the matrix streams
   * - 2
     - ``MROWS``
     - 0x00
     - row pairs delivered since the core reset, modulo 256, read only
   * - 3
     - ``VOPS``
     - 0x00
     - vector operations delivered since the core reset, modulo 256, read only

A write reaches the core within ten ring cycles of its execution. A status read returns a value that the counter held up to about 97 ns before, or from before a core reset that ended less than 80 ns earlier. ``CLK_ON`` 1 keeps the datapath clock running and gives up the idle saving.

Sleep
-----

The datapath clock stops one cycle after the block's last work is done. It is started again by an issue beat or by a write-back offer, and the ports show it as follows:

- ``iss_ready`` stays high while the issue queues have room. A matrix operation issued to a sleeping block presents its first row pair five cycles after the issue beat, six when its A and B tiles start in one bank (the latency run measured 6 on the RTL of commit a78c412).
- ``vwb_ready`` and ``mdr_ready`` are low while the block sleeps. A write-back is accepted at the second edge after its valid rises at the earliest. The same holds while the block is awake whenever valid was low in the cycle before, and each write-back port accepts at most one write every two cycles.
- ``mop_valid`` and ``vop_valid`` are never high while the clock is stopped.

What the compute unit must guarantee
------------------------------------

- No write is presented on ``vwb_`` or ``mdr_`` to a register that an operation already accepted on the issue port has yet to read. The SIMD sequencer's scoreboard provides this, and the block does not check it.
- No operation is issued while a write to one of its source registers is offered on ``vwb_`` or ``mdr_`` and not yet accepted. The write-back ports can hold ready low for two cycles or more (for example while the datapath clock starts), and the vector ALU and the matrix core cannot withdraw a result, so the sequencer holds the operation back until the write is accepted. An operation issued at the same edge as the write's acceptance sees the written data.
- The ``ring_clk`` period is at most 13.7 ns. The status snapshot after a core reset relies on it (Specification, section Configuration ring).
- ``rst_n`` and ``ring_rst_n`` are synchronous to their clocks and meet the port budgets above, and both clocks run while a reset is asserted.
- ``scan_en`` is low in functional operation, and both resets follow every scan shift.
- Inputs and outputs meet the external delays, drivers and loads above.
- The supply at the M9 pins leaves the block its 3% of IR drop.

Figures at hand-off
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - status
   * - arbiter loop, final slack
     - +527.6 ps to the bank registers and +420.1 ps back to its own registers, on the routed database with the flow's extraction (route-03). Not signed off.
   * - idle standard-cell power, as a share of full load
     - 9.1% on the routed netlist with extracted parasitics (route-03), against at most 15%.
   * - clock-gate enable, final slack
     - +577.4 ps from ``hold_q`` into the gate (route-03). ``iss_valid`` ends at ``hold_q`` and the issue queues, and reaches its worst endpoint with +98.2 ps.
   * - sustained throughput
     - 93.1% against at least 85% (workload run, RTL of commit 327281f).
   * - matrix row latency from an idle block
     - 6 cycles against at most 7 (latency run, RTL of commit 327281f).
   * - static IR drop
     - 0.73% (5.1 mV) against 3% (route-03), with M7 straps in the grid and over the macros. It was 5.29% in route-02, before the grid was redrawn.
