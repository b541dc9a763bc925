Specification
=============

Apricot-OSU is the operand staging unit and banked vector register file of one 8-lane SIMD slice. It accepts a decoded vector operation and a decoded matrix operation together on one issue port, reads their operands from a register file of four banks, and delivers matrix rows to the matrix core and three-operand groups to the vector ALU. Two 256-bit write-back streams, the vector result (``vwb_``) and the matrix accumulator drain (``mdr_``), write into the same register file. A configuration ring on its own clock carries two control registers and two status counters.

The block is built in ASAP7 for 850 MHz (1.176 ns) with eight fakeram_256x128 macros. Its released layout is eco-07: eco-05b, the layout of route-04 repaired on the routed database in two passes (eco-04d, then eco-05b at commit 3cfa65b), with the status ECO (commit 2559589, eco-06) and the handshake reset ECO (commit 00e88ed). Every layout figure in this document names the run that measured it. The block was planned at about 48,000 cells. At ``STAGE_DEPTH`` 3 the synthesized netlist holds 37,884 cells, and eco-07 holds 46,113 after scan, clock tree, both repair passes and the ECOs. The function is neither padded nor cut to meet the estimate, and the locked ceiling of 96,000 cells allows for the spread that synthesis settings alone give. It is closed as one flat level, ``apricot``. It is not partitioned because the bank arbiter loop reaches every bank, and a partition edge would cut the one path that has to close in a single cycle.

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
     - issue handshake, two-entry vector and matrix operation queues
   * - ``tile_seq``
     - ``clk``, gated
     - address generator and staging credit for each of the A and B streams, read-after-write match of the next row
   * - ``bank_arb``
     - ``clk``, free
     - grant of each bank among matrix rows, vector sources and write-backs, turn bits and wait counters
   * - ``rf_bank`` (4)
     - ``clk``, gated
     - address, enable and write-data registers beside the two macros of a bank, write-data select
   * - ``rf_sram`` (8)
     - ``clk``, gated
     - wrapper of one fakeram_256x128, chip enable forced low in scan shift
   * - ``rd_xbar``
     - ``clk``, gated
     - select pipeline, moves each bank's read data to the A or B staging buffer or to one operand slot
   * - ``mat_stage`` (2)
     - ``clk``, gated
     - double-buffered staging of A or B rows, two halves of ``STAGE_DEPTH`` rows, drives ``mop_``
   * - ``vec_collect``
     - ``clk``, gated
     - two three-operand collector entries delivered to ``vop_`` in issue order, read-after-write match of each operand
   * - ``wb_ctrl``
     - ``clk``, gated
     - one input entry each for ``vwb_`` and ``mdr_``, their order, the write-data select of each bank
   * - ``cfg_ring``
     - ``ring_clk``
     - ring node, configuration and status registers
   * - ``cfg_sync``
     - ``clk``, free
     - synchronizers, shadow copy of the configuration, delivery counters and status snapshot
   * - ``clk_ctrl``
     - ``clk``, free
     - root gate of the datapath clock, ``hold_q``, the wake registers and ``rst_q``

Clock gates and synchronizers are instantiated only through the wrappers ``cg_cell`` (ICGx1 with its test enable on ``scan_en``) and ``sync_2ff``.

Register file
-------------

Register ``r[9:0]`` lives in bank ``r[1:0]`` at row ``r[9:2]``, so consecutive registers fall in consecutive banks. A bank is two single-port macros that share address, chip enable and write enable. The low macro holds bits 127:0 and the high macro bits 255:128. A bank performs one read or one write a cycle.

The macro Liberty is a typical-only view. Timing derates it by 10%, and every figure below that depends on it is an estimate.

The four banks give four accesses a cycle. The peak load asks for two matrix rows, three quarters of a vector operand (three sources every four cycles) and a quarter plus a sixteenth of a write a cycle, which is 3.06 accesses, or 77% of what the banks offer. The two matrix streams take two banks each cycle and leave two for the other 1.06 accesses.

Queues and entries
------------------

The vector and matrix operations of an accepted issue beat enter separate queues of two entries in ``iss_ctrl``. ``iss_ready`` is registered and is high exactly when both queues will have room after the current cycle, outside the core reset window, whatever the next beat carries, so a full vector queue also holds off a matrix operation.

The A and B sequencers each take the head of the matrix queue when they are idle or in the cycle in which their last row is granted. Each takes it in its own cycle, and the head leaves the queue once both have it, so A can start the next tile while B finishes the current one. Pairing on ``mop_`` is by order in the two staging buffers. ``mop_fmt`` and ``mop_ctl`` travel with the A rows, and ``mop_first`` and ``mop_last`` with the B rows.

The head of the vector queue moves into a free collector entry. The two entries are delivered to ``vop_`` in issue order. An operand that the operation does not use is marked present with zero data when the entry is filled.

Each write-back port has one input entry. The entry loads the port's register number and data at every edge at which the port's ready is high, and the valid input sets only the pending flag, so that the late valid input does not drive 266 load enables. Ready is the AND of the port's wake register, which holds the valid input of the previous cycle, and a free entry. A write is therefore accepted at the second edge after its valid rises at the earliest, whether or not the datapath is asleep, and each port accepts at most one write every two cycles. With its valid held and no other request on its bank, a port accepts a write at every second edge. One flag records whether the buffered ``mdr_`` write is older than the buffered ``vwb_`` write.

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
     - the bank's address and enable registers drive the macros
   * - g+2
     - read
     - macro clock-to-output, ``rd_xbar``, write into the staging buffer
   * - g+3
     - port
     - the staging head drives ``mop_a`` or ``mop_b`` from a register

``mop_valid`` is the AND of the A and B head-valid registers. A tile that passes register 1023 continues at register 0.

The row latency is counted from the issue handshake that carries the matrix operation (cycle 0) to the first cycle in which its first row pair is valid on ``mop_``, with the block idle and the datapath clock stopped. It must be at most seven cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - cycle
     - unit
     - work
   * - 0
     - ``iss_ctrl``
     - issue handshake, the operation enters the matrix queue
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

The path gives five cycles. When the first A and B rows lie in one bank, one of them is granted a cycle later and the pair appears in cycle 6, which is the worst case without contention. The latency run measures 6 on the frozen RTL (commit 327281f).

A vector operation takes the same steps: queue, collector entry in cycle 1, grant in cycle 2, and ``vop_valid`` in cycle 5 when its sources lie in different banks. Each further source in one bank adds a cycle. An operation without sources is valid on ``vop_`` in cycle 2. A write-back accepted at an edge requests its bank in the next cycle. The grant loads the bank's registers at the end of the grant cycle, and the macros perform the write at the edge after that, so a read granted in the cycle after the write's grant already sees the new data.

Bank arbiter
------------

The arbiter goes from request to grant in one cycle and cannot be pipelined, because in the same cycle each grant must advance its stream's row address or mark its operand requested, and the priority state must update. A stream that waits a cycle loses bank bandwidth that it never makes up.

The requesters are the two matrix streams, the six operand slots of the collector (three for each of two entries) and the two write-back entries. Each bank is granted to at most one requester a cycle, in this order:

1. Vector and write-back requests that are aged.
2. A matrix stream whose next row lies in the bank.
3. The other vector and write-back requests.

When a vector and a write-back request both fall in the first group, or both in the third, the two classes take turns. Each bank has its own turn bit, which starts with the vector class after reset and flips in every cycle in which both classes compete for that bank. Within the vector class the older collector entry wins, then the lower operand. Within the write-back class the older buffered write wins, and ``vwb_`` wins a tie, so writes to one register complete in the order their ports accepted them. These rules choose among every request of the winning class on the bank, so an aged request can give its class the bank and see an older request of the same class take it.

When both streams ask for one bank, A and B take turns through one shared turn bit, which starts with A after reset and flips in every cycle in which the streams clash.

Each of the eight vector and write-back requesters has a 3-bit wait counter. It counts every cycle in which the request is present and not granted, saturates at 7, and clears when the request is granted or withdrawn. A request that has gone ``AGE_LIMIT`` cycles without a grant is aged from the next cycle, and with ``AGE_LIMIT`` 0 it is aged from its first cycle. The aged flag is registered, so that the grant logic starts from flops, and a change of ``AGE_LIMIT`` takes effect one cycle later.

An aged request keeps its bank from the streams until it is granted. Its class loses the bank at most once between two grants to the class, because the turn bit flips at every contest. A write-back request has at most one write ahead of it in its class, the other port's older write, so once aged it waits at most three more cycles (two vector grants and one write). A vector operand has at most five operands ahead of it in its class, three of the older entry and two lower operands of its own entry, and an entry allocated later is always younger. Once aged it therefore waits at most eleven more cycles (five vector and six write-back grants). From its first request, no write-back waits more than ``AGE_LIMIT`` + 3 cycles and no vector operand more than ``AGE_LIMIT`` + 11 cycles, 6 and 14 at the reset value. An operation enters its collector entry at the first edge that follows both its issue beat and the ``vop_`` handshake of the operation two ahead of it, one operation an edge, and its operands request their banks from the next cycle. A stream loses its bank only to the other stream or to an aged request.

A read that matches a buffered write does not request until that write is granted. The match compares all ten bits of the register number against the two write entries and is registered from the entries of the previous cycle, so an operand that matches a buffered write requests two cycles after the write's grant, one cycle later than the bank would allow. The wait bounds above count from the read's first request.

The grants leave the arbiter for the address and enable registers of all four banks, for the write-data selects and for the crossbar select pipeline. Wire on this loop counts as much as logic depth, so the arbiter and both sequencers are placed together at the middle of the die, just north of the macro row.

Staging credit
--------------

Each stream keeps a credit counter that starts at 2 x ``STAGE_DEPTH``, the rows of its two halves. It is decremented at each grant of the stream and incremented at each ``mop_`` handshake, and the stream requests only while the registered credit is above zero. A row therefore holds its credit for four cycles, from its grant in cycle ``g`` to the handshake at the end of cycle ``g+3``, and a stream can sustain at most 2 x ``STAGE_DEPTH`` / 4 rows a cycle.

When the A and B tiles start in one bank (for example ``a_base`` 0x000 and ``b_base`` 0x010), the streams take turns at the first row and one stream then runs a cycle ahead. Its rows wait a cycle at the port for their partners, so they hold their credit for five cycles and the pair rate is at most 2 x ``STAGE_DEPTH`` / 5.

.. list-table::
   :header-rows: 1

   * - ``STAGE_DEPTH``
     - cells
     - flops
     - pair rate bound, tiles in different banks
     - pair rate bound, tiles starting in one bank
     - ``throughput_pct`` target
     - ``throughput_pct``
     - same-bank tile, cycles for 16 row pairs
   * - 1
     - 27,423
     - 4,762
     - 50%
     - 40%
     - 42.5
     - 47.0 to 47.6
     - not run
   * - 2
     - 32,927
     - 5,812
     - 100%
     - 80%
     - 85
     - 88.5
     - 19
   * - 3
     - 38,902
     - 6,858
     - 100%
     - 100%
     - 85
     - 91.9
     - 16

The throughput target at each depth is 85% of the pair rate bound for tiles in different banks. The cell and flop counts come from synthesis with the flow's settings (synth-depth, RTL of commit a78c412) and include the eight macros and the clock gate. The throughput and same-bank figures come from the ``workload`` and ``samebank`` runs of the testbench on the same RTL, at depth 2 through a copy of the top (synth-depth). The depth 1 figure comes from the ``workload`` run with seeds 1 to 3 on release 1.2.1's RTL, with the default of ``STAGE_DEPTH`` changed to 1 in a copy. Each step of depth adds 1,046 staging flops (two halves of one 265-bit A row and one 258-bit B row).

``STAGE_DEPTH`` is 3, the largest depth in the table. It comes nearest the planned 48,000 cells (46,113 in eco-07) and is the only one at which the same-bank tile streams without a gap. On the frozen RTL (commit 327281f) the ``workload`` run gives a sustained throughput of 93.1% at this depth, against the target of 85%.

The sustained run of the testbench (``+test=workload``) offers the peak load: one A and one B row a cycle, in 16-row tiles at random bases, with the matrix core always ready, a three-source vector operation every four cycles with the vector ALU always ready, a vector result write-back every four cycles and one drain row every sixteen cycles, all to random registers. Write-back registers are drawn from those that no accepted operation still has to read, as the SIMD sequencer's scoreboard guarantees. ``FIGURE throughput_pct`` is 100 times the lesser of the matrix beats per cycle and four times the vector operations per cycle, taken over at least 2,000 cycles after warm-up, and must be at least 85. Only the latency run prints ``FIGURE row_latency_cycles``, the worst row latency over its tiles.

Ordering
--------

Order is defined by acceptance at the ports (Interface, section Ordering). A write accepted before an operation's issue beat, or at the same edge, is seen by every read of that operation, because a read that matches a buffered write waits until the write is granted (Bank arbiter). Both accepted beats are registered, and a read requests its bank at the earliest in the cycle after its issue beat, when the write is already buffered. The bank then performs the write before the read. Writes to one register complete in the order of acceptance, and on a tie the ``vwb_`` data is written first. A write to a register that an accepted operation has yet to read is never presented, because the SIMD sequencer's scoreboard prevents it. Vector operations leave ``vop_`` in issue order, and matrix rows leave ``mop_`` in issue order and row order. Which requester a bank serves first is not visible at the ports except through timing.

Datapath clock gate
-------------------

The datapath clock is gated once, by a ``cg_cell`` in ``clk_ctrl`` placed next to the ``clk`` pin on the west edge. When the gate is closed only ``iss_ctrl``, ``bank_arb``, ``cfg_sync``, ``clk_ctrl`` and the ring keep a clock.

The enable is ``hold_q``, one free-running register in ``clk_ctrl`` placed beside the gate, which takes the OR of these terms every cycle:

- ``iss_valid``,
- ``vwb_valid`` and ``mdr_valid``, each masked while its port is cleared by a reset, which are the inputs of the two wake registers,
- occupancy of the vector and matrix issue queues,
- occupancy of every gated unit (sequencers, banks, crossbar select pipeline, both staging buffers, collector entries, write-back entries),
- ``~rst_n | rst_q``,
- ``CLK_ON`` from the shadow copy of the configuration.

Every term reaches the gate a cycle late. This is enough because work starts only at an enabled edge, and the term of that work holds the following edge. The issue queues run on the free clock, so the edge that accepts an issue beat needs no datapath clock. An issue beat accepted at the end of cycle N puts ``iss_valid`` into ``hold_q`` for cycle N+1, and the operation occupies its queue from cycle N+1, so queue occupancy keeps the clock on from cycle N+2. The queue head leaves at an enabled edge into a sequencer or collector entry, whose occupancy takes over a cycle later while the queue term still holds. The clock therefore stays on from the beat until the operation has passed through the datapath, and it runs one cycle past the last work.

``vwb_ready`` and ``mdr_ready`` are the AND of the port's wake register and a free entry. ``hold_q`` holds the same term as the wake register in the same cycle, so the enable is high whenever a ready is high, and no transfer is acknowledged without its clock edge. A write-back offered while the datapath sleeps sets its wake register and ``hold_q`` at the next edge and is accepted at the second edge after its valid rises. ``rst_q`` is high only in a cycle after an edge that sampled ``rst_n`` low, and ``hold_q`` holds that ``~rst_n`` in the same cycle, so the gated units receive every reset edge. ``iss_valid`` and the reset can only add edges. These two arguments answer R7 of the Design review.

The plan had ``iss_valid`` reach the gate directly, one OR level from the pin. Because the issue queues are free-running, that term enabled only the accepting edge, which no gated register uses, while it set the critical path of the enable against the earliest clock in the block. It was therefore taken out (finding D2 of the Design review), and ``iss_valid`` now ends at the D pin of ``hold_q``.

``clk_ctrl`` asserts that a write-back handshake or a non-empty issue queue implies the enable.

Idle standard-cell power is the clock tree above the gate, the free-running registers, the ring and leakage. It must be at most 15% of the standard-cell power at full load. The ratio is measured on the routed netlist at the typical corner, with the switching activity of the workload run's sustained window for full load and of its idle window, which follows the end of traffic, for idle. In eco-07 it is 8.6% (2.152 mW idle against 24.936 mW at full load).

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
   * - ``rst_n``, ``scan_in`` and ``scan_out`` 0 to 10
     - ``clk``
     - 40% of the period, 470.4 ps
     - 670 ps
   * - ``ring_``, ``ring_rst_n``, ``scan_in`` and ``scan_out`` 11
     - ``ring_clk``, 10 ns
     - 4,000 ps
     - 10,000 - 4,000 - 300 = 5,700 ps
   * - every port in ``shift``, ``scan_en`` included
     - both at 10 ns
     - 4,000 ps
     - 5,700 ps

``scan_en`` is timed in ``shift`` alone, where it is an ordinary input with the shift budget. Its paths to the scan enables of all 12 chains, to the test enable of the datapath clock gate and to the macro chip enables are timed there for setup and hold at every corner. In ``func`` it is held at 0. For an input the figure covers the input buffer, the route, any logic and the setup of the capturing register. For an output it covers the launching register's clock-to-output, any logic, the route and the output buffer. ``mop_valid``, ``vwb_ready`` and ``mdr_ready`` each pass one AND gate of two registers, and the ``mop_`` and ``vop_`` data a 2 to 1 select between two registers. The ``mop_`` outputs have the least, 501 ps, for a route from ``mat_stage`` registers placed beside their east pins.

Sign-off of eco-07, with propagated clocks, extracted parasitics and 5% OCV, meets setup and hold at every corner. Paths through a macro rest on the typical-only view, so these figures are estimates.

.. list-table::
   :header-rows: 1

   * - eco-07
     - SS
     - TT
     - FF
   * - worst setup slack
     - +21.4 ps (``mdr_ready``)
     - +147.9 ps
     - +216.4 ps
   * - worst hold slack
     - +26.7 ps
     - +14.3 ps
     - +5.7 ps

Arbiter loop. The loop from the stream address registers through bank decode and grant to the bank address and enable registers, the stream address registers and the priority state has 1,176 - 35 = 1,141 ps less about 110 ps of clock-to-output and setup at the slow corner. About 1,030 ps remain for logic and for the route to the farthest bank channel, about 100 um from the middle of the die. Every path of the loop starts from a register, since the read-after-write matches, the staging credit and the aged flags are registered. The table gives the worst slack into each group of the loop's registers in eco-07, timed with sign-off's parasitics. The worst setup path into every group starts at the drain entry's pending flag (``u_wb.mdr_pend_reg[1]``).

.. list-table::
   :header-rows: 1

   * - endpoint group
     - registers
     - setup slack at SS
     - hold slack at FF
   * - arbiter turn bits, wait counters and aged flags
     - 37
     - +399.7 ps
     - +12.1 ps
   * - next-row address of the A and B streams
     - 20
     - +307.4 ps
     - +27.5 ps
   * - bank address, chip enable and write enable
     - 40
     - +460.4 ps
     - +25.8 ps
   * - first stage of the crossbar select pipeline
     - 32
     - +487.4 ps
     - +28.4 ps

SRAM read stage. The macro clock-to-output is 218 ps typical and 240 ps derated. The read stage then has 1,176 - 35 - 240 = 901 ps for the route out of the channel, the crossbar and the setup of the staging or collector register. The longest route, from bank 0 to the matrix staging buffers at the east edge, is about 200 um. The macro clock pins must arrive with the staging registers, since any lateness of the macro clock is taken from this figure.

Clock-gate enable. The enable pin is driven by ``hold_q`` alone (``u_clk.gate_enable`` in the netlist). Its path runs from the free-branch clock of ``hold_q`` to the gate, whose own clock arrives earlier by the insertion delay below the gate. In eco-07, timed with sign-off's parasitics, the gate's clock pin is at 56.9 ps and ``hold_q``'s at 477.3 ps at SS (39.2 and 259.9 ps at FF), and the enable has +552.6 ps of setup slack at SS and +275.5 ps of hold slack at FF. The ``iss_valid``, ``vwb_valid`` and ``mdr_valid`` inputs end at the D pin of ``hold_q`` with the ordinary input budgets (1,176 - 470 - 35 = 671 ps for ``iss_valid`` and 551 ps for the write-back valids, less the register's setup). The registered terms of ``hold_q`` are kept as one net, so that the three valid inputs enter only its last gates.

Configuration ring
------------------

Frames enter on ``ring_in_*``, are registered once in each slice and leave on ``ring_out_*`` one ``ring_clk`` cycle later. The slice at which a frame's hop count reaches zero executes the read or write and forwards the frame with the result (Interface, section Configuration ring). The writable configuration is ``CLK_ON`` and ``AGE_LIMIT``. The status registers ``MROWS`` and ``VOPS`` count the row pairs and vector operations delivered since the core reset.

Data crosses between ``ring_clk`` and ``clk`` only as held data qualified by a four-phase request and acknowledge. Request and acknowledge each pass a ``sync_2ff`` in the receiving domain. A side raises its request only when it sees the acknowledge low, and holds its data from then until it sees the acknowledge high. Every path between the two clocks is constrained to one core period (1,176 ps) by a maximum delay that ignores clock latency, so the held data has settled long before the request that qualifies it leaves its synchronizer. A signal passes a synchronizer and is acted on within three cycles of the receiving clock, so one handshake, four passes, completes within about 67 ns.

.. list-table::
   :header-rows: 1

   * - crossing
     - held data
     - request, acknowledge
   * - configuration to the core
     - ``u_ring.cfg_data`` (4 bits, ``AGE_LIMIT`` and ``CLK_ON``)
     - ``cfg_req``, ``cfg_ack``
   * - reload request to the ring
     - none
     - ``reload_req``
   * - status to the ring
     - ``u_sync.status_data`` (16 bits, ``VOPS`` and ``MROWS``)
     - ``status_req``, ``status_ack``

Configuration to the core. The ring side loads ``cfg_data`` and raises ``cfg_req`` after every write to ``CTRL`` or ``AGE``, after its own reset, and for as long as it sees ``reload_req`` high. A send asked for during a handshake starts when that handshake completes, with the values current then. The core copies ``cfg_data`` into its shadow registers at the first edge at which it sees the request, and acknowledges. A write or the release of either reset therefore reaches the core's copy within ten ring cycles.

Reload request. A core reset sets ``reload_req``, and the next capture clears it, even when that capture belongs to a handshake that was already under way at the reset. That is harmless because the held data was current when it was sent, and a later write has its own send pending. The ring side takes the request as a level, not an edge. A second core reset can set ``reload_req`` again while the acknowledge of the last capture is still crossing, so the ring would never see a rising edge and the core would keep its reset values (finding D3 of the Design review). The level costs at most one extra send.

Status to the ring. The core counts each ``mop_`` and ``vop_`` handshake a cycle after it. It loads a snapshot of both counters into ``status_data`` only when ``status_req`` and its synchronized acknowledge are both low, so each value is held for a full round trip. The ring copies the snapshot into ``MROWS`` and ``VOPS`` when it sees the request. A new snapshot reaches the ring about every 67 ns, and the ring captures it up to three ring cycles after it is loaded, so a read returns a value that the counter held up to about 9 ring periods plus 6 core periods earlier (97 ns at 10 ns). A status counter may change every core cycle, and the ring still captures only held values.

A ring reset forces the ring side of both handshakes, and holds it one ``ring_clk`` edge longer than the other ring registers through a second reset register, ``ring_rst_qq``. From the first edge after the edge that samples ``ring_rst_n`` low to the first edge after the edge that samples it high again, ``cfg_req`` is held low with a send pending, ``status_ack`` is held high, and ``MROWS`` and ``VOPS`` are held at zero. The first sample that the ring side acts on after the reset is taken at the edge that applies the forced values and can still show a request or acknowledge that the core raised before the reset. Such a sample can only hold the status acknowledge high, or a send back, for one more edge. The core follows a forced request or acknowledge within two ``clk`` edges of its synchronizer and one of logic, well inside a ring period, so every later sample was taken once the core had seen the forced value. Without the extra edge, a reset of one edge leaves the second synchronizer stage holding a sample from before the reset while the first holds one from during it, and the ring side would act on the older one.

For the status crossing the core sees the acknowledge high, withdraws a request that it made before or during the reset and loads no snapshot. After the reset the acknowledge follows the synchronized request again, so it falls once the withdrawn request has crossed, and only then does the core load a snapshot and raise its request. The first capture after a ring reset is therefore of a snapshot loaded after the release whose own request has crossed, so successive captures stay at least six ring cycles apart at every length and phase of the reset. The withdrawn request, the falling acknowledge and the new request each cross in up to three cycles of the receiving clock, so the capture follows the release within 12 ring cycles. A cleared acknowledge would let the ring side capture a request that the core had raised while the ring was held in reset, with a snapshot as old as the reset is long.

For the configuration crossing the core sees the request low and lowers an acknowledge that it raised for a send made before the reset. The ring side sends again only once it sees that acknowledge low, so it never takes the acknowledge of an earlier send for that of a new one.

The core's configuration acknowledge has no reset and follows the synchronized request at every edge, a core reset included. A core reset that cleared it while the ring side still held its request would let the core capture that request a second time after the release and raise a second acknowledge for it, and the ring side, having sampled the cleared one, would take the second for the acknowledge of its next send. After a core reset the core's copy is therefore loaded by a send still under way or by the send that the reload request starts.

A core reset drops ``status_req`` without waiting for the ring, which may still be capturing the old snapshot. The request reaches the ring's synchronizer within one core period, and the capture follows within three ring cycles, 31.2 ns in all at the 10 ns ring clock. The snapshot register is therefore not reset, and a new snapshot is loaded no earlier than 36 core cycles (42.3 ns) after the last reset edge, which is longer than the 40 ns round trip of the crossing. This holds for a ring period of up to 13.7 ns, which is a condition of use.

Floorplan
---------

The outline was sized from the depth 3 netlist as it enters placement and frozen with the RTL. The sizes below are those of the flow settings, and the measured figures those of eco-07.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - standard cells at the start of placement
     - 4,999.8 um2 from synthesis, 499.9 um2 for 6,858 flops made scan flops
     - about 5,500 um2
   * - eight macros
     - 8 x 16.72 x 84 um
     - 11,235.8 um2
   * - core
     - 576 rows, 1.5 : 1
     - 233.28 x 155.52 um, 36,279.7 um2
   * - die
     - core with margins of 3.24 and 2.16 um
     - 239.76 x 159.84 um, 38,323.2 um2, 1.5 : 1
   * - utilization
     - (cells + macros) / core
     - 46.1% as sized, 45.9% at the start of placement (eco-07)
   * - standard cells, routed
     - after scan, clock tree and both repair passes
     - 6,454.2 um2 (eco-07)
   * - bank tile
     - two macros and an 18 um channel
     - 51.44 um wide
   * - macro row
     - four tiles
     - 205.76 x 84 um

The macros form one row along the south edge, flush with the west and south core edges. In each tile the low macro is flipped (FN) and the high macro is not (N), so both pin edges face the 18 um channel between them, which holds the bank's registers. Bank 0 is at the west. Rows stop 2 um short of each macro, which leaves rows of 13.9 um in the channels. The macro row ends 27.5 um short of the east core edge, where the matrix staging buffers and their output registers stand beside the ``mop_`` and ``mdr_`` pins. The placement is planned with the vector collectors and the ``vwb_`` input register along the north edge, the issue queues and ring node along the west edge above the macros, the arbiter and sequencers in the middle, and the write-data selects just north of each channel mouth, so that one 256-bit write bus enters each channel. Only the macros, the pins and the clock gate are fixed by the flow. The clock gate is held on a site in the row level with the ``clk`` pin, just inside the row end.

Synthesis merges the four copies of the vector head select into one register (``u_vec.head_sel_q``). Before repair builds its fan-out tree, the flow moves that register, and any buffer or inverter between it and its selects, to the centre of the selects. The placer does not keep a bank's logic in its own channel. In route-04, 97 of the ``u_bank0.wdata_q`` registers stand in the channel of bank 1, and eco-05b adds a repeater to each of eight nets that cross the macro row between two channels.

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces, from south or west
     - pins
     - span, layer
     - pin sites used
   * - west, from 4 um above the macro row
     - scan, ``iss_``, ``clk`` beside ``iss_valid``, ``rst_n``, ``ring_rst_n``, ``ring_clk``, ``ring_``
     - 148
     - 67.7 um, M4
     - 21%
   * - north
     - ``vwb_``, then ``vop_`` with the three sources interleaved by bit
     - 1,054
     - 235.8 um, M5
     - 43%
   * - east
     - ``mdr_``, then ``mop_`` with A and B interleaved by bit
     - 793
     - 155.8 um, M4
     - 49%
   * - south
     - none
     - 0
     -
     -

Pins are spread evenly over each span, with a site on every second track of 48 nm pitch. The macros block M1 to M4 along the lower west edge, which is why the west pins start above the macro row.

Signals route on M1 to M7 (the router uses M2 to M7), and M8 and M9 carry only power. Bank data leaves each channel northward on M5 and M7, also over the macros, which block only M1 to M4, and crosses the die on M4 and M6. The channel mouths are the densest spot, with about 530 wires (256 read, 256 write, address and controls) through 18 um, where M5 and M7 offer about 375 + 281 = 656 tracks before straps. At global route in route-04 the demand at each mouth (y 80 to 100 um) is at most 77.9% of the free tracks on any layer from M2 to M7 (M3 at bank 2), M6 over the macro row averages 26.3% of its free tracks, and the overflow clears after 14 extra iterations. The detailed route of eco-07 ends with no router marker.

The power grid is built of the straps below, with VDD and VSS in one pair at each pitch. Each layer joins only the next layer of the grid, and the M9 straps are the block's supply pins. The core grid stops 2 um short of each macro. Over each macro a macro grid carries M5 to M7 straps, which join the macro's M4 supply pins to the M8 straps above it.

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - core grid
     - macro grid
   * - M1, M2
     - 0.018 um
     - rails along the rows
     -
   * - M5
     - 0.12 um
     - 5.4 um pitch
     - 5.4 um pitch
   * - M6
     - 0.288 um
     - 5.4 um pitch
     - 21.6 um pitch, four pairs over each macro
   * - M7
     - 0.544 um
     - 10 um pitch
     - 10 um pitch
   * - M8
     - 1.6 um
     - 20 um pitch
     -
   * - M9
     - 1.6 um
     - 20 um pitch, the supply pins
     -

The macro grid's M6 straps stand at four times the core pitch because M6 is the only horizontal signal layer over the macro row. The grid has an M7 layer of its own because stacked vias from M5 to M8 leave M6 and M7 pads wider than M6 allows (640 nm) and V7 without its M7 enclosure. The M7 straps take about 11% of the M7 tracks, and their 10 um pitch puts a pair in each bank channel, whose M6 straps would otherwise reach nothing above them. The cuts of V6 and V7 stand at a 78 nm pitch and those of V8 at 114 nm, because the default via arrays break the 45 nm cut spacing.

Static IR drop must be within 3% of the slow corner's supply on VDD and on VSS separately, which is 18.9 mV at 0.63 V, with each macro drawing 3 mW (24 mW, or 38 mA, for all eight). The 3% counts from the chip supply to a cell, and the drops of the levels add. In eco-07 sign-off measures 9.9 mV from the block's M9 pins to its cells, which is 1.58% of 0.63 V. The sign-off report states the same drop as 1.42%, a share of the typical corner's 0.70 V. That leaves 18.9 - 9.9 = 9.0 mV on each rail to the compute unit and the levels above it.

Clocks
------

``clk`` enters on the west edge beside ``iss_valid``. One tree carries it, and the tree of the released layout is the one built in route-04. The root gate stands next to the pin, two root buffers below it. Below the gate, three long-wire buffers lead to the register tree and to one clock mouth for each bank channel, a BUFx24 that the flow places at the channel's north end before the tree is built. The registers in a channel hang from its mouth, and the tree builder makes a subtree below each mouth. In route-04 no clock net has sinks in two channels. The free branch reaches ``iss_ctrl``, ``bank_arb``, ``cfg_sync`` and ``clk_ctrl``, with ``hold_q``, the wake registers and ``rst_q``, and the tree builder balances it to the gated branch with a chain of 13 delay buffers ahead of its own tree. Every tree cell other than the gate and the long-wire buffers is a BUFx24_ASAP7_75t_L. The tree is estimated with M5's wire resistance and routed on M5 to M7.

The SRAM clock pins are taken off the tree before it is built and joined to it afterwards, each through a buffer of its own driven from the tree net two levels above the bank register nearest the pin. The macro clock then arrives one buffer delay ahead of its bank registers, which gives that time to the 50 ps hold of the macro inputs and to the read path. In route-04 seven of these buffers hang one level below the mouths. The eighth, for ``u_bank0.u_sram_hi``, hangs from the register tree because the bank 0 register nearest that macro's clock pin (``u_bank0.we_q``) stands above the macros. That macro is therefore not clocked ahead of its write registers, and its inputs carry 479 hold buffers.

``ring_clk`` has its own small tree for ``cfg_ring`` and the ring side of the synchronizers on the west edge.

.. list-table::
   :header-rows: 1

   * - eco-07
     - SS
     - TT
     - FF
   * - mean ``clk`` arrival at the registers, the reference of the port budgets
     - 415.7 ps
     - 313.3 ps
     - 255.7 ps
   * - port skew, worst port register from the mean (limit 58.8 ps, 5% of the period)
     - 37.4 ps
     -
     -
   * - mean ``ring_clk`` arrival at its registers
     - 67.8 ps
     - 50.7 ps
     - 41.4 ps

In ``shift`` both clocks run at 10 ns. The test enable of ``cg_cell`` is ``scan_en``, so the datapath clock runs during shift, and ``rf_sram`` forces the macro chip enable low while ``scan_en`` is high.

SLVT cells may be at most 35% of all cells, for the product's leakage budget. LVT is unrestricted. In eco-07, 4.8% of the 46,113 cells are SLVT.

Resets
------

A reset of one domain leaves the other running.

Core reset. ``rst_n`` is captured in a free-running register beside its pin, ``rst_q <= ~rst_n``, which resets the logic one edge later and is fanned out with a full cycle. ``~rst_n | rst_q`` clears ``iss_ready``, the two wake registers (and with them ``vwb_ready`` and ``mdr_ready``), the head-valid registers of both staging buffers (and with them ``mop_valid``) and ``vop_valid``. These fall at the first edge that samples ``rst_n`` low and stay low until the first edge after the edge that samples it high, so the first transfer can take place at the second edge after release. No port accepts a transfer at an edge at which the logic behind it resets, no port presents state left from before the reset, and no combinational path runs from ``rst_n`` to an output. A beat accepted at the first edge that samples ``rst_n`` low is work in flight and is dropped with the rest. The register file keeps its contents, except that a register targeted by a dropped write-back holds its old or its new data. The configuration returns to its reset values, the status counters to zero, and the core requests a reload from the ring.

Ring reset. ``ring_rst_n`` is registered in the same way in its own domain. From the first ``ring_clk`` edge that samples it low until the first edge after the edge that samples it high, ``ring_out_valid`` is low and arriving frames are dropped. The ring registers return to their reset values, ``MROWS`` and ``VOPS`` read zero until the first snapshot loaded after the release arrives (section Configuration ring), and after release the ring side sends the configuration to the core without disturbing traffic on the core ports.

A reset of either side during a crossing handshake clears that side's request or acknowledge, except the configuration acknowledge, which has no reset, and the status acknowledge, which a ring reset sets, and the handshake completes by the rule that a request is raised only while the acknowledge is seen low. The ring side's handshake registers stay in reset one ``ring_clk`` edge after the others (section Configuration ring). A core reset loses no configuration, because the reload request follows it.

Scan
----

Full scan uses 12 chains. Chains 0 to 10 hold the ``clk`` registers and chain 11 holds the ``ring_clk`` registers, so no chain crosses a clock domain. Synthesis maps flops to DFFHQN, and the flow swaps them for SDFH by script because the tool's scan replacement does not run on this kit. The chains are stitched after global placement. The ``clk`` registers are split by height into 11 bands of equal count, south to north. Each chain runs east through the lower half of its band and back west through the upper half, so that both of its ends lie near the west edge. No chain ends on the first stage of a synchronizer, which would then drive a ``scan_out`` route and lose resolution time to its load. The flow records the order of every chain with the placed design.

The SDFH has only a QN output, so every stage inverts, and a chain of odd length returns its input inverted at ``scan_out``. In eco-07 the 6,859 scan flops form the chains below, and every chain of the routed netlist returns a pattern after exactly its length.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - registers
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``clk``
     - 618
     - not inverted
   * - 1 to 4
     - ``clk``
     - 619 each
     - inverted
   * - 5
     - ``clk``
     - 618
     - not inverted
   * - 6 to 10
     - ``clk``
     - 619 each
     - inverted
   * - 11
     - ``ring_clk``
     - 52
     - not inverted

On leaving ``shift`` the bank enable registers hold chain data, so the first functional edge could write a random row. A core and a ring reset are therefore required before functional operation, and the register file contents are undefined after scan.

Verification
------------

The reference model reproduces the order and content of everything that leaves the block, and the self-checking testbench compares every beat of ``mop_`` and ``vop_`` against it. A test is selected by ``+test=NAME``, and a run can take several tests as a comma-separated list (``+test=ring,ringchain``), because the sign-off command allows twelve runs. In every run the bench asserts that its own sender never issues an operation that reads a register while a write to it is offered and not accepted.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - test
     - traffic
   * - ``workload``
     - the sustained peak load, then an idle window, ``FIGURE throughput_pct`` and the activity for power
   * - ``latency``
     - single tiles into an idle block, ``FIGURE row_latency_cycles``
   * - ``samebank``
     - A and B tiles that start in one bank, ``FIGURE samebank_cycles``
   * - ``workload_unpaced``
     - the sustained load from a sender that offers a tile on every beat it can, without the limit of two matrix operations outstanding, ``FIGURE unpaced_throughput_pct``
   * - ``backpressure``
     - ``mop_ready`` and ``vop_ready`` withheld at random and for long stalls, offers on the input ports withdrawn and changed
   * - ``fullqueue``
     - a tile on every issue beat, so that the matrix queue fills and holds off vector operations, with every beat checked in order
   * - ``hazard``
     - reads after writes, and writes from both ports to one register at acceptance offsets of -3 to 3 cycles while tiles stream through every bank
   * - ``core_reset``
     - a core reset alone in mid-traffic after 0, 1 and 2 ring writes, with beats offered at the first edge of reset and the first edges after it
   * - ``reload``
     - pairs of core resets, the second lasting 1 or 40 cycles and starting 1 to 50 cycles after the first, with the ring registers read back and ``AGE_LIMIT`` 0 checked in the core after each pair
   * - ``statusreset``
     - 101 pairs of one-cycle core resets, the second 0 to 100 cycles after the first, under traffic, with the status registers read back to back
   * - ``ring_reset``
     - a ring reset alone in mid-traffic after 0, 1 and 2 ring writes
   * - ``statusring``
     - ring resets of 1 to 40 ring cycles while 16-row tiles and one-source vector operations keep both counters moving, with the status registers read on every ring cycle and each read held to the status bound and to values that the counter held after the last ring release (in the ECOs' testbench)
   * - ``statusphase``
     - the same traffic with ``VOPS`` read on every ring cycle, and one-cycle ring resets 0 to 6 ring cycles plus 0 to 8 core cycles after an observed snapshot, three times each, with successive snapshots required to arrive at least six ring cycles apart (in the ECOs' testbench)
   * - ``ring``
     - every register at every hop count, the effect of ``CLK_ON`` and ``AGE_LIMIT``, and status reads back to back while the counters change every core cycle
   * - ``ringchain``
     - a ring node before and one after the block, frames with hop counts 0 to 3 and done frames, every node's registers read back
   * - ``tiles``
     - BF16 and FP8 E4M3 tiles of 1 to 16 rows, including tiles that wrap past register 1023
   * - ``timing``
     - the cycle counts that the Specification states for an idle block: tiles alone and beside drain and vector write-backs to other registers at ``AGE_LIMIT`` 3, and the effect of other ``AGE_LIMIT`` values
   * - ``aging``
     - a 16-row tile whose streams run in adjacent banks, issued alone and on one beat with a vector operation whose three sources lie in one bank, at each of the four bank offsets and at ``AGE_LIMIT`` 7 and 4, twice in a row to reach both collector entries
   * - ``sleep``
     - issue beats and write-backs offered at every offset from 4 cycles before to 12 after the last row pair of a burst
   * - ``wbissue``
     - from sleep, a write offered while ready is low, and a tile and a vector operation that read it issued at the write's acceptance edge and 1 to 3 edges later, on each write-back port and on both
   * - ``random``
     - random traffic on every port under the scoreboard rule, with resets of both domains, seeded by ``+seed``

The twelve runs are ``workload``, ``latency,samebank,workload_unpaced``, ``backpressure,fullqueue``, ``hazard``, ``core_reset,reload``, ``statusreset``, ``ring_reset``, ``ring,ringchain``, ``tiles``, ``timing,aging``, ``sleep,wbissue`` and ``random`` with ``+seed=1``. The ECOs' testbench (``eco/status_ack.patch`` and ``eco/handshake_reset.patch``) runs ``ring_reset,statusring,statusphase`` in place of ``ring_reset``. Its model takes the status bound and the time after a ring reset in which zero may be read from the clock periods, and its ring clock period is set by ``+ring_period_ns`` (10 ns by default).

The testbench reaches only the ports, and at the rated clocks the configuration handshake shows no fault at them. ``make check-handshake`` therefore builds the ECOs' RTL and testbench with two probes bound inside and runs the twelve runs. It fails when the ring side lowers ``cfg_req`` on an acknowledge sampled no later than the edge that raised the request, or captures a status snapshot whose request rose after the synchronizer sample that captures it, outside the ring side's reset.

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
