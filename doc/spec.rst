Specification
=============

Apricot-OSU is the operand staging unit and banked vector register file of one 8-lane SIMD slice. It accepts a decoded vector operation and a decoded matrix operation together on one issue port, reads their operands from a register file of four banks, and delivers matrix rows to the matrix core and three-operand groups to the vector ALU. Two 256-bit write-back streams, the vector result (``vwb_``) and the matrix accumulator drain (``mdr_``), write into the same register file. A configuration ring on its own clock carries two control registers and two status counters.

The block is built in ASAP7 for 850 MHz (1.176 ns) with eight fakeram_256x128 macros and about 48,000 standard cells. It is closed as one flat level, ``apricot``. It is not partitioned because the bank arbiter loop reaches every bank, and a partition edge would cut the one path that has to close in a single cycle.

The ports, the handshake rules, the ordering of requests that meet on one register, the frame format and the ring registers are specified in the Interface document, and their tables are not repeated here.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - unit
     - clock
     - function
   * - ``iss_ctrl``
     - ``clk``, free
     - issue handshake, two-entry vector and matrix operation queues, wake request
   * - ``tile_seq``
     - ``clk``, gated
     - address generator for each of the A and B streams (base, row count, format, first and last)
   * - ``bank_arb``
     - ``clk``, free state
     - grant of each bank among matrix rows, vector sources and write-backs, priority and age state
   * - ``rf_bank`` (4)
     - ``clk``, gated
     - address, enable and write-data registers beside the two macros of a bank, write-data select
   * - ``rf_sram`` (8)
     - ``clk``, gated
     - wrapper of one fakeram_256x128, chip enable forced low in scan shift
   * - ``rd_xbar``
     - ``clk``, gated
     - moves each bank's read data to the A or B staging buffer or to one operand slot of a collector entry
   * - ``mat_stage`` (2)
     - ``clk``, gated
     - double-buffered staging of A or B rows, two halves of ``STAGE_DEPTH`` rows, drives ``mop_``
   * - ``vec_collect``
     - ``clk``, gated
     - two three-operand collector entries, delivered to ``vop_`` in issue order
   * - ``wb_ctrl``
     - ``clk``, gated
     - one-entry input registers for ``vwb_`` and ``mdr_``, read-after-write check against pending reads
   * - ``cfg_ring``
     - ``ring_clk``
     - ring node, configuration and status registers
   * - ``cfg_sync``
     - ``clk``, free
     - synchronizers, shadow copy of the configuration, status snapshot for the ring
   * - ``clk_ctrl``
     - ``clk``, free
     - root gate of the datapath clock and its enable, ``rst_q``

Clock gates and synchronizers are instantiated only through the wrappers ``cg_cell`` (ICGx1 with its test enable on ``scan_en``) and ``sync_2ff``.

Register file
-------------

Register ``r[9:0]`` lives in bank ``r[1:0]`` at row ``r[9:2]``, so consecutive registers fall in consecutive banks. A bank is two single-port macros that share address, chip enable and write enable. The low macro holds bits 127:0 and the high macro bits 255:128. A bank performs one read or one write a cycle.

The macro Liberty is a typical-only view. Timing derates it by 10%, and every figure below that depends on it is an estimate.

The four banks give four accesses a cycle. The peak load asks for two matrix rows, three quarters of a vector operand (three sources every four cycles) and a quarter plus a sixteenth of a write a cycle, which is 3.06 accesses, or 77% of what the banks offer. The two matrix streams take two banks each cycle and leave two for the other 1.06 accesses.

Pipeline
--------

A matrix row passes these stages without contention. Cycle ``g`` is the cycle of its grant.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - cycle
     - stage
     - work
   * - g
     - grant
     - the stream's next row address selects a bank, ``bank_arb`` grants it, the stream address advances and the priority state updates
   * - g+1
     - address
     - the bank's address register drives the macros
   * - g+2
     - read
     - macro clock-to-output, ``rd_xbar``, write into the staging buffer
   * - g+3
     - port
     - the staging head drives ``mop_a`` or ``mop_b`` from a register

``mop_valid`` needs both the A and the B head. A tile that passes register 1023 continues at register 0.

The row latency is counted from the issue handshake that carries the matrix operation (cycle 0) to the first cycle in which its first row pair is valid on ``mop_``, with the block idle and the datapath clock stopped. It must be at most seven cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - cycle
     - unit
     - work
   * - 0
     - ``iss_ctrl``
     - issue handshake, the operation enters the matrix queue, ``iss_valid`` enables the datapath clock
   * - 1
     - ``tile_seq``
     - both sequencers load base, row count and format from the queue head
   * - 2
     - ``bank_arb``
     - grant of the first A and B rows
   * - 3
     - ``rf_bank``
     - address
   * - 4
     - ``rf_sram``, ``rd_xbar``
     - read and staging write
   * - 5
     - ``mat_stage``
     - first row pair valid on ``mop_``

The path gives five cycles. When the first A and B rows lie in one bank, one of them is granted a cycle later and the pair appears in cycle 6, which is the worst case without contention.

A vector operand takes the same grant, address and read stages into its collector slot. An entry drives ``vop_`` from registers once all its sources are present. A write-back is captured in its input register at the transfer edge, requests its bank in the next cycle, and is written in the cycle after its grant.

Bank arbiter
------------

The arbiter goes from request to grant in one cycle and cannot be pipelined, because in the same cycle each grant must advance its stream's row address or mark its operand requested, and the priority state must update. A stream that waits a cycle loses bank bandwidth that it never makes up.

Each bank is granted to at most one requester a cycle, in this order:

1. A vector or write-back request that has waited ``AGE_LIMIT`` cycles or more (3 after reset), the longest waiting first.
2. A matrix stream whose next row lies in the bank. When both streams ask for one bank, A and B take turns.
3. The remaining write-back requests, then the remaining vector requests.

Within the write-back class the older buffered write wins and ``vwb_`` wins a tie, so writes to one register complete in the order their ports accepted them. Within the vector class the older collector entry wins, then the lower operand. Requests that have waited equally long are ordered by the same rules, with write-backs ahead of vector reads. Write-backs go first because each port has a single input entry and because a read that matches a buffered write waits for that write anyway.

The streams step one bank a cycle, so a bank that a stream holds falls free within two cycles, and the aging limit is rarely reached at the reset value. A vector or write-back request waits at most ``AGE_LIMIT`` cycles before it enters the first group, and then at most one cycle for each request that has waited longer on its bank. There are eight such requesters (six operand slots and two write entries), so no request waits more than ``AGE_LIMIT`` + 7 cycles, 10 at the reset value. A read that matches a buffered write does not request until that write is granted. A stream loses its bank only to the other stream, for one cycle, or to an aged request.

The grants leave the arbiter for the address and enable registers of all four banks, for the write-data selects and for the crossbar select pipeline. Wire on this loop counts as much as logic depth, so the arbiter and both sequencers are placed together at the middle of the die, just north of the macro row.

Staging credit
--------------

A stream requests only when its staging buffer has a row free now that no row in flight has claimed. Its credit is the number of free rows less the rows in flight, and a row is freed at the edge at which it leaves the port. A row slot is therefore held for four cycles, from grant to pop, and each stream has 2 x ``STAGE_DEPTH`` slots, so a stream can sustain 2 x ``STAGE_DEPTH`` / 4 rows a cycle at most.

When the A and B tiles start in one bank (for example ``a_base`` 0x000 and ``b_base`` 0x010), the streams take turns at the first row and one stream then runs a cycle ahead. Its rows wait a cycle at the port for their partners, so its slots are held for five cycles and the pair rate is 2 x ``STAGE_DEPTH`` / 5.

.. list-table::
   :header-rows: 1

   * - ``STAGE_DEPTH``
     - slots per stream
     - pair rate, tiles in different banks
     - pair rate, tiles starting in one bank
     - staging flops
   * - 1
     - 2
     - 50%
     - 40%
     - 1,024
   * - 2
     - 4
     - 100%
     - 80%
     - 2,048
   * - 3
     - 6
     - 100%
     - 100%
     - 3,072

Each step of depth adds 1,024 flops (two streams, two halves, 256 bits), which is why depth moves the block's size more than any other choice. Depth 2 leaves no slack and gives 80% on tiles that start in one bank, so three rows per half is expected to be needed wherever such tiles are common. With random tile bases, as in the sustained run, about one tile pair in four starts in one bank, and depth 2 would give about 0.75 x 100 + 0.25 x 80 = 95% before losses at tile boundaries and to aged requests. The first synthesis decides ``STAGE_DEPTH`` (1 to 3) by cell count, and the throughput figure is stated at the chosen depth.

The chosen depth and the throughput measured at it:

(figure to be stated from the first synthesis and the workload run)

The sustained run of the testbench (``+test=workload``) offers the peak load: one A and one B row a cycle with the matrix core always ready, a three-source vector operation every four cycles with the vector ALU always ready, a vector result write-back every four cycles and one drain row every sixteen cycles, all to random registers. Write-back registers are drawn from those that no accepted operation still has to read, as the SIMD sequencer's scoreboard guarantees. ``FIGURE throughput_pct`` is 100 times the lesser of the matrix beats per cycle and four times the vector operations per cycle, taken over at least 2,000 cycles after warm-up, and must be at least 85. Only the latency run prints ``FIGURE row_latency_cycles``, the worst row latency over its tiles.

Ordering
--------

Order is defined by acceptance at the ports (Interface, section Ordering). A write accepted before an operation's issue beat is seen by every read of that operation, so a read that matches a buffered write, compared modulo 1024, waits until the write is granted. The bank then performs the write before the read. Writes to one register complete in the order of acceptance, and on a tie the ``vwb_`` data is written first. A write to a register that an accepted operation has yet to read is never presented, because the SIMD sequencer's scoreboard prevents it. Vector operations leave ``vop_`` in issue order, and matrix rows leave ``mop_`` in issue order and row order. Which requester a bank serves first is not visible at the ports except through timing.

Datapath clock gate
-------------------

The datapath clock is gated once, by a ``cg_cell`` in ``clk_ctrl`` placed next to the ``clk`` pin on the west edge. When the gate is closed only ``iss_ctrl``, the arbiter state, ``cfg_sync``, ``clk_ctrl`` and the ring keep a clock.

The enable is the OR of these terms:

- occupancy of the vector and matrix issue queues,
- occupancy of every gated unit (sequencers, banks, crossbar pipeline, staging buffers, collectors, write-back entries),
- one wake register each for ``vwb_valid`` and ``mdr_valid``,
- ``rst_q``,
- the override ``CLK_ON`` from the shadow copy of the configuration,
- ``iss_valid``, taken directly from its pin.

Every term except ``iss_valid`` comes from a register. A registered term starts at the clock edge and has the whole cycle, less the gate's early clock, for its route to the west edge, so each unit registers its own occupancy and sends a single wire to the gate. Occupancy of the issue queues is in the enable because an accepted issue beat would otherwise open the gate for one edge only, and the operation would wait in the queue with the datapath stopped.

``iss_valid`` enters directly so that the datapath is clocked at the edge at which the issue beat is accepted, and the queue occupancy keeps it clocked from the next edge on. Its path is short of time (see Timing budgets), so the registered terms are combined first and ``iss_valid`` joins them at the last OR gate before the enable pin. ``iss_valid`` and ``rst_q`` can only add edges.

``vwb_ready`` and ``mdr_ready`` are built only from registered terms, a free input entry and that port's own wake register, which is itself an enable term. Every edge at which a ready is high is therefore delivered to the input register, and a transfer can never be acknowledged without its clock edge. A ready that followed the enable directly would need a path from the ``iss_valid`` pin to the ``vwb_ready`` pin with 1,176 - 470 - 590 - 35 = 81 ps. A write-back offered while the datapath sleeps sets its wake register at the next edge and is accepted at the second edge after its valid rises.

Idle standard-cell power is the clock tree above the gate, the free-running registers, the ring and leakage. It must be at most 15% of the standard-cell power at full load. The ratio is measured on the routed netlist at the typical corner, with the switching activity of the workload run's sustained window for full load and of its idle window, which follows the end of traffic, for idle.

Timing budgets
--------------

The core clock period is 1,176 ps. Setup uncertainty is 3% of it, 35.3 ps, and hold uncertainty is 8 ps. Setup is met at SS, 0.63 V, 100 C with OCV, and hold at SS and FF. Every budget counts from the mean clock arrival at the registers. An interface's external delay applies to its inputs and its outputs alike, so a ready signal has the same budget as its data. The ports are driven by BUFx4_ASAP7_75t_R and loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - external delay
     - inside the block
   * - ``iss_``
     - ``clk``
     - 470 ps
     - 1,176 - 470 - 35 = 671 ps
   * - ``vop_``
     - ``clk``
     - 530 ps
     - 611 ps
   * - ``vwb_``
     - ``clk``
     - 590 ps
     - 551 ps
   * - ``mop_``
     - ``clk``
     - 640 ps
     - 501 ps
   * - ``mdr_``
     - ``clk``
     - 590 ps
     - 551 ps
   * - ``rst_n``
     - ``clk``
     - 40% of the period, 470 ps
     - 671 ps
   * - ``ring_``, ``ring_rst_n``
     - ``ring_clk``, 10 ns
     - 4,000 ps
     - 10,000 - 4,000 - 300 = 5,700 ps
   * - every port in ``shift``
     - both at 10 ns
     - 4,000 ps
     - 5,700 ps

For an input the figure covers the input buffer, the route, any logic and the setup of the capturing register. For an output it covers the launching register's clock-to-output, the route and the output buffer. The ``mop_`` outputs have the least, 501 ps, for a route from ``mat_stage`` registers placed beside their east pins.

Arbiter loop. The loop from the stream address registers through bank decode and grant to the bank address and enable registers, the stream address registers and the priority state has 1,176 - 35 = 1,141 ps less about 110 ps of clock-to-output and setup at the slow corner. About 1,030 ps remain for logic and for the route to the farthest bank channel, about 100 um from the middle of the die.

SRAM read stage. The macro clock-to-output is 218 ps typical and 240 ps derated. The read stage then has 1,176 - 35 - 240 = 901 ps for the route out of the channel, the crossbar and the setup of the staging or collector register. The longest route, from bank 0 to the matrix staging buffers at the east edge, is about 200 um. The macro clock pins must arrive with the staging registers, since any lateness of the macro clock is taken from this figure.

Clock-gate enable. From the ``iss_valid`` pin the enable has 1,176 - 470 - 35 = 671 ps. The gate sits above the gated tree, so its clock arrives earlier than the mean register arrival by the insertion delay below it, 250 to 480 ps at the slow corner, and the ICGx1 setup is about 45 to 60 ps. Between about 370 ps and about 140 ps remain for the input buffer, one OR gate and the short route from the pin to the gate. The early clock is read from the clock tree report, and the path must stay one OR level from the pin to the gate. A registered enable term has about 1,141 - 480 - 90 - 55 = 516 ps after the same early clock for its route and the OR tree.

Configuration ring
------------------

Frames enter on ``ring_in_*``, are registered once in each slice and leave on ``ring_out_*`` one ``ring_clk`` cycle later. The slice at which a frame's hop count reaches zero executes the read or write and forwards the frame with the result (Interface, section Configuration ring). The writable configuration is ``CLK_ON`` and ``AGE_LIMIT``. The status registers ``MROWS`` and ``VOPS`` count the row pairs and vector operations delivered since the core reset.

Data crosses between ``ring_clk`` and ``clk`` only as held data qualified by a four-phase request and acknowledge handshake. Request and acknowledge each pass a ``sync_2ff`` in the receiving domain. A side raises its request only when it sees the acknowledge low, and holds its data from then until it sees the acknowledge high. Every path between the two clocks is constrained to one core period (1,176 ps) by a maximum delay that ignores clock latency, so the held data has settled long before the request that qualifies it leaves its synchronizer.

Configuration to the core. The ring side sends ``CLK_ON`` and ``AGE_LIMIT`` after every write, after its own reset and whenever the core requests a reload. The core copies them into its shadow registers when it sees the request and then acknowledges. A send asked for during a handshake starts when that handshake completes, with the values current then. A handshake passes each synchronizer twice, at most three ring cycles and three core cycles each way, so it completes within about 70 ns. A write or the release of either reset therefore reaches the core's copy within ten ring cycles.

Reload request. After a core reset the core holds a reload request, through a ``sync_2ff`` into ``ring_clk``, until the next configuration transfer arrives. A transfer repeated because the request was still seen high is harmless.

Status to the ring. The core loads a snapshot of both counters only when the previous snapshot has been acknowledged, so each value is held for at least one round trip. A round trip takes at most three ring cycles and three core cycles, about 35 ns, and a new snapshot reaches the ring once per complete handshake, about every 70 ns. A status counter may change every core cycle, and the ring still captures only held values.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as tall whose core holds the standard cells, with their scan flops, and the macros at a starting utilization of 46%. The figures below are estimates until the first synthesis gives the cell area, and the outline is frozen with the RTL.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - macro
     - fakeram_256x128
     - 16.72 x 84 um
   * - eight macros
     - 8 x 16.72 x 84
     - 11,236 um2
   * - standard cells
     - about 6,200 scan flops of 0.36 um2 (2,250 um2) and the logic around them
     - 5,200 to 6,000 um2
   * - core area
     - (cells + macros) / 0.46
     - 35,700 to 37,500 um2
   * - core outline
     - 1.5 : 1
     - about 233 x 155 um
   * - bank tile
     - two macros and an 18 um channel
     - 51.4 um wide
   * - macro row
     - four tiles
     - about 206 um wide, 84 um tall

The macros form one row along the south edge, flush with the west and south core edges. In each tile the low macro is flipped (FN) and the high macro is not (N), so both pin edges face the channel between them, which holds the bank's registers. Bank 0 is at the west. The row stops about 27 um short of the east edge, where the matrix staging buffers and their output registers stand beside the ``mop_`` and ``mdr_`` pins. The vector collectors and the ``vwb_`` input register lie along the north edge, the issue queues, ring node and clock gate along the west edge above the macros, and the arbiter and sequencers in the middle. The write-data selects stand just north of each channel mouth, so that one 256-bit write bus enters each channel.

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - pins
     - pin sites
   * - west, above the macro row (71 um)
     - ``iss_`` (85), ``ring_`` (34), clocks, resets and scan (29)
     - 148
     - about 740 on M4
   * - north (233 um)
     - ``vop_`` (786), ``vwb_`` (268)
     - 1,054
     - about 2,400 on M5
   * - east (155 um)
     - ``mop_`` (525), ``mdr_`` (268)
     - 793
     - about 1,600 on M4
   * - south
     - none
     - 0
     -

Pin sites assume one pin on every second track of 48 nm pitch. The north edge is the fullest, at 44% of its sites.

Signals route on M1 to M7, and M8 and M9 carry only power. Bank data leaves each channel northward on M5 and M7, also over the macros, which block only M1 to M4, and crosses the die on M4 and M6. The channel mouths are the densest spot, with about 530 wires (256 read, 256 write, address and controls) through 18 um, where M5 and M7 offer about 375 + 281 = 656 tracks before straps. The channel width is judged at global route.

The power grid consists of M1 and M2 rails along the rows, M5 and M6 straps whose M5 straps also cross the macros' M4 supply pins, and M8 and M9 straps. The M9 shapes are the block's supply pins. Static IR drop must be within 3% on VDD and on VSS separately, 18.9 mV at 0.63 V, with each macro drawing 3 mW (24 mW, or 38 mA, for all eight). The block is one flat level, so the whole 3% applies to its own grid.

Clocks
------

``clk`` enters on the west edge beside ``iss_valid``. One tree carries it. The root gate sits next to the pin, and below it the gated branch reaches the datapath units and the macros. The free branch reaches ``iss_ctrl``, the arbiter state, ``cfg_sync``, ``clk_ctrl`` and ``rst_q``. Both branches are balanced to one mean arrival at the registers. ``ring_clk`` has its own small tree for ``cfg_ring`` and the ring side of the synchronizers on the west edge.

In ``shift`` both clocks run at 10 ns. The test enable of ``cg_cell`` is ``scan_en``, so the datapath clock runs during shift, and ``rf_sram`` forces the macro chip enable low while ``scan_en`` is high.

SLVT cells may be at most 35% of all cells, for the product's leakage budget. LVT is unrestricted.

Resets
------

A reset of one domain leaves the other running.

Core reset. ``rst_n`` is captured in a free-running register beside its pin, ``rst_q``, which resets the logic one edge later and is fanned out with a full cycle. The handshake registers of every ``clk`` port (``iss_ready``, ``vwb_ready``, ``mdr_ready``, ``mop_valid``, ``vop_valid``) are cleared while either ``rst_n`` or ``rst_q`` is asserted. They fall at the first edge that samples ``rst_n`` low and stay low until the first edge after the edge that samples it high, so the first transfer can take place at the second edge after release. No port accepts a transfer at an edge at which the logic behind it resets, no port presents state left from before the reset, and no combinational path runs from ``rst_n`` to an output. A beat accepted at the first edge that samples ``rst_n`` low is work in flight and is dropped with the rest. The register file keeps its contents, except that a register targeted by a dropped write-back holds its old or its new data. ``rst_q`` is an enable term of the clock gate, so the gated units receive their reset edges. The configuration returns to its reset values, the status counters to zero, and the core requests a reload from the ring.

Ring reset. ``ring_rst_n`` is registered in the same way in its own domain. From the first ``ring_clk`` edge that samples it low until the first edge after the edge that samples it high, ``ring_out_valid`` is low and arriving frames are dropped. The ring registers return to their reset values, ``MROWS`` and ``VOPS`` read zero until the next snapshot arrives, and after release the ring side sends the configuration to the core without disturbing traffic on the core ports.

A reset of either side during a crossing handshake clears that side's request or acknowledge, and the handshake completes by the rule that a request is raised only while the acknowledge is seen low. A core reset loses no configuration, because the reload request follows it.

Scan
----

Full scan uses 12 chains. Chains 0 to 10 hold the ``clk`` registers, balanced by length (about 560 flops each at the estimated 6,200 scan flops) and stitched by location. Chain 11 holds the ``ring_clk`` registers, so no chain crosses a clock domain. Synthesis maps flops to DFFHQN, and the flow swaps them for SDFH by script because the tool's scan replacement does not run on this kit. The SDFH has only a QN output, so every chain inverts, and a chain of odd length returns its input inverted at ``scan_out``. No chain ends on the first stage of a synchronizer, which would then drive a ``scan_out`` route and lose resolution time to its load.

On leaving ``shift`` the bank enable registers hold chain data, so the first functional edge could write a random row. A core and a ring reset are therefore required before functional operation, and the register file contents are undefined after scan.

Verification
------------

The reference model reproduces the order and content of everything that leaves the block, and the self-checking testbench compares every beat of ``mop_`` and ``vop_`` against it. A run is selected by ``+test=NAME``. In every run, assertions hold that a write-back handshake or a non-empty issue queue implies the clock-gate enable.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - traffic
   * - ``workload``
     - the sustained peak load, then an idle window, ``FIGURE throughput_pct`` and the activity for power
   * - ``latency``
     - single tiles into an idle block, ``FIGURE row_latency_cycles``
   * - ``backpressure``
     - ``mop_ready`` and ``vop_ready`` withheld at random, offers on the input ports withdrawn and changed
   * - ``hazard``
     - reads after writes, and writes from both ports to one register at small offsets under matrix traffic
   * - ``samebank``
     - A and B tiles that start in one bank
   * - ``core_reset``
     - a core reset alone in mid-traffic, with beats offered at the first edge of reset and the first edge after it
   * - ``ring_reset``
     - a ring reset alone in mid-traffic after different numbers of ring writes
   * - ``ring_status``
     - continuous status reads while the counters change every core cycle
   * - ``tiles``
     - BF16 and FP8 E4M3 tiles of 1 to 16 rows, including tiles that wrap past register 1023
   * - ``sleep``
     - issue beats and write-backs offered at every offset around the edge at which the datapath clock stops
   * - ``random``
     - random traffic on every port under the scoreboard rule, seeded by ``+seed``

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - core clock
     - 850 MHz (1.176 ns), setup uncertainty 35.3 ps, hold uncertainty 8 ps
   * - ring clock
     - 100 MHz, asynchronous to the core clock
   * - corners
     - setup at SS, 0.63 V, 100 C with OCV, hold at SS and FF
   * - modes
     - ``func``, and ``shift`` with both clocks at 10 ns
   * - ``FIGURE throughput_pct``
     - at least 85
   * - ``FIGURE row_latency_cycles``
     - at most 7
   * - idle standard-cell power
     - at most 15% of full load
   * - SLVT share
     - at most 35% of cells
   * - static IR drop
     - at most 3% per rail, 3 mW per macro
   * - outline
     - aspect ratio 1.5, starting utilization 46%
   * - pin edges
     - ``iss_``, ``ring_``, clocks, resets and scan west, ``vop_`` and ``vwb_`` north, ``mop_`` and ``mdr_`` east
   * - routing layers
     - signals M1 to M7, power M8 and M9
   * - scan
     - 12 chains, chain 11 on ``ring_clk``
