Integration notes
=================

Apricot-OSU is the hard block ``apricot``, which the compute unit places once in every 8-lane slice, 1,280 copies in all. The block is a rectangle of 239.76 x 159.84 um that holds the eight register-file macros, and it is closed as one flat level in ASAP7. Its ports work on ``clk`` at 850 MHz, except the configuration ring, which works on ``ring_clk``. The ports and their behavior are defined in the Interface document and the design in the Specification. The sign-off status of the block is given in the Status section of the README.

Each figure below that depends on a layout run is given in a table with the run named beside it. The released layout is eco-07, the layout of release 1.2.2 from which the committed views come: eco-05b, release 1.2's signed-off layout (route-04's layout of commit b626778 repaired on the routed database in two passes, commits 703dc37 and 3cfa65b), with the status ECO of commit 2559589 (eco-06) and the handshake reset ECO of commit 00e88ed. Each ECO changes a few gates of the crossing logic and makes the detailed route again from the same guides. A row that names eco-05b or route-04 gives a figure that was not measured again on eco-07.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - value
   * - outline
     - 239.76 x 159.84 um, origin at the south-west corner, LEF class ``BLOCK``
   * - layers used inside
     - signals on M1 to M7, power grid on M1, M2 and M5 to M9
   * - obstructions
     - M1 to M9 over the whole outline, so the compute unit routes nothing across the block
   * - signal pins
     - 1,995 on the west, north and east edges, none on the south edge
   * - pin shape
     - 0.24 um deep and 0.024 um wide, on M4 (west and east) or M5 (north)

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports, from south or west
     - pins
     - pin centres
   * - west
     - M4
     - ``scan_out[0]`` to ``scan_out[11]``
     - 12
     - 90.40 to 95.44 um above the south edge
   * - west
     - M4
     - ``scan_in[0]`` to ``scan_in[11]``, then ``scan_en``
     - 13
     - 95.87 to 101.34 um
   * - west
     - M4
     - ``iss_*``, ending with ``iss_ready`` and ``iss_valid``
     - 85
     - 101.82 to 140.22 um
   * - west
     - M4
     - ``clk``, ``rst_n``, ``ring_rst_n``, ``ring_clk``
     - 4
     - 140.70, 141.13, 141.61 and 142.04 um
   * - west
     - M4
     - ``ring_in_*``, then ``ring_out_*``
     - 34
     - 142.52 to 157.60 um
   * - north
     - M5
     - ``vwb_*``
     - 268
     - 2.12 to 61.84 um from the west edge
   * - north
     - M5
     - ``vop_*``, the three sources interleaved by bit
     - 786
     - 62.08 to 237.66 um
   * - east
     - M4
     - ``mdr_*``
     - 268
     - 2.08 to 54.59 um above the south edge
   * - east
     - M4
     - ``mop_*``, A and B interleaved by bit
     - 525
     - 54.78 to 157.74 um

The pins are placed by the flow on routing tracks, spread evenly over each span, and do not move between layout runs. The west pins start 4 um above the macro row, because the macros block M1 to M4 along the lower west edge. The position of each bit is given by the abstract.

Power
-----

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - straps
     - left edges of the straps
     - width
     - extent
   * - ``VDD``
     - M9
     - 12
     - 9.64 um from the west edge, then every 20 um
     - 1.6 um
     - 2.15 to 157.69 um above the south edge
   * - ``VSS``
     - M9
     - 12
     - 6.44 um from the west edge, then every 20 um
     - 1.6 um
     - 2.15 to 157.69 um above the south edge

The straps run north to south and stop 2.15 um inside the north and south edges, so the grid of the compute unit connects to them from above. Inside the block, each layer of the grid joins only the next one down to the M1 and M2 rails, and a grid of M5 to M7 straps over each macro feeds the macro's M4 supply pins.

The static IR drop may reach 3% of the slow corner's supply on each rail, 18.9 mV at 0.63 V, counted from the chip supply to a cell, and the drops of the levels add. The share of the block is the drop of its grid from the M9 pins to its cells, which the sign-off IR check of ``make signoff`` measures with 3 mW drawn by each macro. The sign-off report gives that drop as a share of the typical corner's 0.70 V. The rest of the 18.9 mV is left to the compute unit and the levels above it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - drop of the block's grid from its M9 pins
     - 9.9 mV, 1.58% of 0.63 V (1.42% of 0.70 V in the sign-off report)
     - eco-07
   * - left to the compute unit and the levels above, on each rail
     - 9.0 mV, 1.42% of 0.63 V
     - eco-07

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
     - 1,176 ps (850 MHz)
     - 35.3 ps
     - 8 ps
   * - ``ring_clk``
     - ``func``
     - period 10 ns to 13.7 ns, asynchronous to ``clk``
     - 300 ps
     - 8 ps
   * - both
     - ``shift``
     - 10 ns
     - 300 ps
     - 8 ps

The two clocks need no phase relation, because all crossings lie inside the block and pass two-flop synchronizers. ``clk`` drives the root gate of the datapath clock, which stands beside the pin, and a free-running branch balanced to the gated one.

The port budgets count from the mean clock arrival at the block's registers. The compute unit should therefore give the ``clk`` pin the mean insertion delay below as its sink delay, so that the registers of the block are clocked with those of the compute unit. The Liberty views give the earliest and latest clock path instead of the mean.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - run
     - measured by
   * - mean ``clk`` arrival at the registers, the budget reference
     - 415.7 ps
     - 313.3 ps
     - 255.7 ps
     - eco-07
     - ``make signoff`` (figure ``clock_arrival_clk``)
   * - ``clk`` clock tree path, rising, min to max
     - 355.8 to 441.7 ps
     - 269.7 to 337.8 ps
     - 221.0 to 281.3 ps
     - eco-07
     - ``make views``
   * - ``clk`` pin capacitance
     - 5.10 fF
     - 5.46 fF
     - 6.01 fF
     - eco-07
     - ``make views``
   * - ``ring_clk`` clock tree path, rising, min to max
     - 50.7 to 56.3 ps
     - 39.1 to 44.2 ps
     - 32.7 to 37.6 ps
     - eco-07
     - ``make views``
   * - ``ring_clk`` pin capacitance
     - 4.00 fF
     - 4.18 fF
     - 4.46 fF
     - eco-07
     - ``make views``

The mean arrival of ``ring_clk`` at its registers is 67.8 ps at SS, 50.7 ps at TT and 41.4 ps at FF in eco-07 (``make signoff``, figure ``clock_arrival_ring_clk``).

Port budgets
------------

The external delay of an interface is the part of the cycle that belongs to the compute unit, and it is the same for the inputs and the outputs of the interface. An input must reach its pin no later than the external delay after the mean register edge of the block. An output reaches its pin early enough to leave the compute unit the external delay before the next edge. The rest of the cycle, less the setup uncertainty, belongs to the block. The minimum delays are 0 in sign-off, so an input must not change before the mean register edge, and an output does not change before it.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - external delay in ``func``
     - left to the block
   * - issue
     - ``iss_*``
     - ``clk``
     - 470 ps
     - 671 ps
   * - vector ALU
     - ``vop_*``
     - ``clk``
     - 530 ps
     - 611 ps
   * - vector write-back
     - ``vwb_*``
     - ``clk``
     - 590 ps
     - 551 ps
   * - matrix core
     - ``mop_*``
     - ``clk``
     - 640 ps
     - 501 ps
   * - matrix drain
     - ``mdr_*``
     - ``clk``
     - 590 ps
     - 551 ps
   * - core reset and scan
     - ``rst_n``, ``scan_in`` and ``scan_out`` 0 to 10
     - ``clk``
     - 40% of the period, 470.4 ps
     - 670 ps
   * - ring, ring reset and scan
     - ``ring_*``, ``ring_rst_n``, ``scan_in[11]`` and ``scan_out[11]``
     - ``ring_clk``
     - 40% of the period, 4,000 ps
     - 5,700 ps

In ``shift`` all ports have 4,000 ps against the 10 ns period, ``scan_en`` included. The block was closed with each input driven by a BUFx4_ASAP7_75t_R and each output loaded with 5 fF. The Liberty views tabulate the output arcs by load from 1.44 to 92.16 fF, and the compute unit times its actual drivers and loads with them. All outputs are driven from registers through at most one AND gate or one 2 to 1 select.

Resets
------

Both resets are active low and synchronous to their clocks, and each resets only its domain. Both clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - reset
     - length
     - effect at the ports
   * - ``rst_n`` alone
     - one ``clk`` edge that samples it low, at least eight after power-up
     - ``iss_ready``, ``vwb_ready``, ``mdr_ready``, ``mop_valid`` and ``vop_valid`` are low from the first edge that samples ``rst_n`` low until the first edge after the edge that samples it high, so the first transfer can take place at the second edge after release. Work in flight is dropped, including a beat accepted at the first edge of the reset, and the register file is kept (a register targeted by a dropped write-back holds its old or its new data). The delivery counters restart at zero, and the configuration returns to its defaults and is reloaded from the ring. The ring keeps running.
   * - ``ring_rst_n`` alone
     - one ``ring_clk`` edge that samples it low
     - ``ring_out_valid`` is low and arriving frames are dropped over the same span of ``ring_clk`` edges. The ring registers return to their defaults and are sent to the core, ``MROWS`` and ``VOPS`` read zero until the first snapshot loaded after the release arrives, within 12 ``ring_clk`` periods, and traffic on the core ports continues.

After power-up the datapath clock gate is in an unknown state, which is why ``rst_n`` must then be held low for eight edges. The outputs are defined from the eighth edge that samples it low.

All outputs of the block carry chain data while ``scan_en`` is high, so the compute unit must not act on ``mop_valid``, ``vop_valid``, the ready outputs or ``ring_out_valid`` during shift. The block returns to functional operation in this order:

1. Drive ``rst_n`` and ``ring_rst_n`` low while ``scan_en`` is still high, with both clocks running.
2. Drive ``scan_en`` low. The core outputs fall at the first ``clk`` edge after it.
3. Hold ``rst_n`` low for at least eight ``clk`` edges after ``scan_en`` falls, as after power-up, because the enable of the datapath clock gate holds chain data. Hold ``ring_rst_n`` low for at least one ``ring_clk`` edge after ``scan_en`` falls.
4. Release both resets. The first transfer can take place at the second ``clk`` edge after ``rst_n`` is seen high, and the ring sends its default configuration to the core within ten ring cycles. The ring controller must send no frame until all slices of its ring are out of reset.
5. Write each register before it is read, because the contents of the register file are undefined after scan.

Scan
----

Full scan uses 12 chains, from ``scan_in[k]`` to ``scan_out[k]``, with one ``scan_en`` for all of them. Chains 0 to 10 hold the ``clk`` registers and chain 11 the ``ring_clk`` registers, so no chain crosses a clock domain. Shift runs with both clocks at 10 ns. With ``scan_en`` high the datapath clock gate is open and the macro chip enables are held low. The scan flop has only an inverted output, so each stage inverts and a chain of odd length returns its input inverted. The flow records the order of each chain with the placed design, and ``make check-shift`` passes a pattern through each chain of the routed netlist.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - registers
     - ``scan_out`` against ``scan_in``
     - run
   * - 0
     - ``clk``
     - 618
     - not inverted
     - eco-07
   * - 1 to 4
     - ``clk``
     - 619 each
     - inverted
     - eco-07
   * - 5
     - ``clk``
     - 618
     - not inverted
     - eco-07
   * - 6 to 10
     - ``clk``
     - 619 each
     - inverted
     - eco-07
   * - 11
     - ``ring_clk``
     - 52
     - not inverted
     - eco-07

``scan_en`` is timed in ``shift`` alone, as an ordinary input with the shift budget, and the hand-off SDC of that mode (``views/shift.sdc``) times it the same way. It is held at 0 in ``func``, so it must change only while both clocks run at the shift period or are stopped.

Configuration ring
------------------

The slices of one ring are chained from ``ring_out_valid`` and ``ring_out_data`` of one slice to ``ring_in_valid`` and ``ring_in_data`` of the next, all on the west edge. The ring controller feeds the first slice and takes the frames back from the last. Each slice registers a frame and passes it on one ``ring_clk`` cycle later, so a frame spends one ring cycle in each slice. The ring has no back-pressure.

A slice acts on the ``done`` bit (bit 15) and the 4-bit ``hop`` count (bits 14:11) of each frame as follows.

.. list-table::
   :header-rows: 1

   * - frame arriving
     - action of the slice
   * - ``done`` 1
     - forwarded unchanged
   * - ``done`` 0, ``hop`` above 0
     - forwarded with ``hop`` one lower
   * - ``done`` 0, ``hop`` 0
     - executed, then forwarded with ``done`` 1 and ``data`` replaced by the register's contents

A frame that enters the first slice with hop count ``h`` is executed by slice ``h``, counting the first slice as 0, so a frame can address 16 slices from its entry point. A frame that returns to the controller with ``done`` 0 found no slice to execute it. The frame format and the registers are given in the Interface document, section Configuration ring.

A write reaches the core within ten ring cycles of its execution. The ``ring_clk`` period must be 10 ns to 13.7 ns. The upper limit is what the status snapshot after a core reset relies on (Specification, section Configuration ring).

Issue port senders
------------------

The SIMD sequencer, which drives the issue port, and the senders of the two write-back ports must keep these rules. The block does not check them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - rule
     - reason
   * - No operation is issued while a write to one of its source registers is offered on ``vwb_`` or ``mdr_`` and not yet accepted. An operation issued at the edge that accepts the write sees the written data.
     - A write-back port can hold its ready low for two cycles or more, for example while the datapath clock starts, and the vector ALU and the matrix core cannot withdraw a result. A write accepted after the issue beat would be ordered after the read.
   * - No write is presented on ``vwb_`` or ``mdr_`` to a register that an operation already accepted on the issue port has yet to read. An operation has read a register once the ``vop_`` beat or the ``mop_`` row pair that carries it is valid on its port.
     - The read would deliver undefined data. The SIMD sequencer's scoreboard prevents the case.
   * - For the stated throughput, at most two matrix operations are issued and not yet completed, an operation being complete when its last row pair is taken on ``mop_``.
     - ``iss_ready`` is high only while both issue queues have room, so a full matrix queue also holds off vector operations.

``iss_ready`` stays high while the datapath clock is stopped, as long as the queues have room. ``vwb_ready`` and ``mdr_ready`` are low while the clock is stopped and in any cycle after one in which their valid was low. A write is therefore accepted at the second edge after its valid rises at the earliest, and each write-back port accepts at most one write every two cycles. With its valid held and no other request on its bank, a port accepts a write at every second edge.

These figures come from the testbench on the RTL and do not depend on a layout run.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - target
     - test, RTL
   * - sustained throughput, at most two matrix operations outstanding
     - 93.1%
     - at least 85%
     - ``workload``, 327281f
   * - sustained throughput, a tile offered on every beat
     - 24.4%
     - none
     - ``workload_unpaced``, 327281f
   * - first row pair after the issue beat, idle block
     - 6 cycles
     - at most 7
     - ``latency``, 327281f

Internal timing and idle power
------------------------------

``make handoff-figures`` times the routed database with the sign-off parasitics, 5% OCV and the ``func`` constraints in their sign-off form, one corner in each session. It gives setup at SS and hold at FF. TT, hold at SS and the ``shift`` mode are not part of it. The request-to-grant loop of the bank arbiter must close in one cycle, and its slack is given by the group of registers at which its paths end.

.. list-table::
   :header-rows: 1

   * - endpoint group
     - registers
     - setup slack at SS
     - hold slack at FF
     - run
   * - arbiter turn bits, wait counters and aged flags
     - 37
     - +399.7 ps
     - +12.1 ps
     - eco-07
   * - next-row address of the A and B streams
     - 20
     - +307.4 ps
     - +27.5 ps
     - eco-07
   * - bank address, chip enable and write enable
     - 40
     - +460.4 ps
     - +25.8 ps
     - eco-07
   * - first stage of the crossbar select pipeline
     - 32
     - +487.4 ps
     - +28.4 ps
     - eco-07

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
     - measured by
   * - enable of the root clock gate, setup slack at SS
     - +552.6 ps
     - eco-07
     - ``make handoff-figures``
   * - enable of the root clock gate, hold slack at FF
     - +275.5 ps
     - eco-07
     - ``make handoff-figures``
   * - paths from ``rst_n`` to any output
     - none
     - eco-07
     - ``make handoff-figures``
   * - paths from ``iss_valid`` or ``rst_n`` to ``vwb_ready`` or ``mdr_ready``
     - none
     - eco-07
     - ``make handoff-figures``
   * - idle standard-cell power against full load (limit 15%)
     - 8.6% (2.152 mW against 24.936 mW)
     - eco-07
     - ``make check-idle-power``

The idle ratio is measured at the typical corner on the routed netlist with extracted parasitics, with the activity of the sustained and the idle windows of the ``workload`` test.

Hand-off views
--------------

``make views`` writes the views from the routed database of the signed-off variant (``SIGNOFF_VARIANT``, ``handshake`` by default) into ``build/views``.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - contents
     - kept
   * - GDS
     - ``apricot.gds``
     - full layout with the macros
     - built, not committed
   * - abstract
     - ``apricot.lef``
     - outline, signal pins on M4 and M5, ``VDD`` and ``VSS`` on M9, obstructions on M1 to M9
     - committed under ``views/``
   * - Liberty
     - ``apricot_ss.lib``, ``apricot_tt.lib``, ``apricot_ff.lib``
     - timing model of the ports at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
     - committed under ``views/``
   * - netlist
     - ``apricot.v``
     - gate-level Verilog with the scan chains stitched
     - built, not committed
   * - SPEF
     - ``apricot_ss.spef``, ``apricot_tt.spef``, ``apricot_ff.spef``
     - parasitics of the routed block, one file for each corner
     - built, not committed
   * - SDC
     - ``func.sdc``, ``shift.sdc``
     - constraints of both modes, resolved from their sign-off form
     - committed under ``views/``

Each Liberty view is written in an OpenROAD session of its own that loads only its corner, because with several corners loaded the fast view would take the slow clock-to-output times. The session reads the ``func`` constraints in their sign-off form (``scan_en`` held at 0, the flow's input hold guard and ``scan_en`` exceptions left out) without ``set_driving_cell``, so that the arcs start at the ports. The clock-to-output arcs include the clock tree of the block. The kit has one set of extraction rules, so the three SPEF files hold the same extraction, and the macro's typical Liberty view stands in at all three corners. The SDC files time the block alone. Each holds its mode's sign-off form with every pattern and variable resolved, and gives the port delays against the clock pin of the register nearest the mean clock arrival at every corner, which its comment names. It reads no other file, and ``make views`` reads it alone on the final netlist, where it must give the same constraints as the sign-off form and leave no endpoint unconstrained (``views/README.md``). Neither file holds the SE pin of the block's clock gate at 1 (``scan_en`` is held at 0 in ``func`` and free in ``shift``), so a plain OpenSTA session reading either file times the registers and macros below the gate as the sign-off command does.

``make views-commit`` copies the LEF, the Liberty views and the SDC files into ``views/``. The ``rebuilt`` check of sign-off compares them with a fresh build (LEF and SDC word for word, Liberty values within 1% or 0.5 ps), so ``make views`` must run on the signed-off database before sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - database of the committed views
     - routed database of the handshake reset ECO (commit 00e88ed), signed off in a clean checkout of commit c8fff80
     - eco-07
   * - ``mop_valid`` clock-to-output, rising, at 1.44 fF
     - 526.5 ps at SS, 392.0 ps at TT, 316.5 ps at FF
     - eco-07

What stays open
---------------

The committed views come from eco-07, which sign-off passes with nothing pending. Its margins are these.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - limit
     - run
   * - setup at SS
     - met: +21.4 ps (``mdr_ready``)
     - 0
     - eco-07
   * - hold
     - met: +5.7 ps at FF
     - 0
     - eco-07
   * - slew
     - no pin over in either mode at any corner
     - 320 ps
     - eco-07
   * - DRC of the GDS
     - Clean on the deck's sample of the die's windows. The kit has no antenna rules, and LVS traced the metal to the cell pins without extracting devices.
     -
     - eco-07

Timing through the macros rests on their typical-only Liberty view, derated by 10% at all corners, so any figure that involves a macro is an estimate. These points also remain open for the integration.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - point
     - state
     - run
   * - minimum input delay
     - Sign-off assumes 0. The block holds 2,622 hold buffers on paths from its input ports, by the classes of the hold-buffer record, counted on the routed database of the release 1.2 rebuild before the two repair passes, which add 8 hold buffers of their own. A minimum above 0 that the compute unit can guarantee would let the flow remove many of them. They draw about 0.84 mW at full load (power-01).
     - route-04 rebuild at 96881f2
   * - figures not measured
     - Timing at TT, hold at SS and the ``shift`` mode are not among the hand-off timing figures.
     - eco-07
