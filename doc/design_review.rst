Design review
=============

The plan was reviewed against the requirements before design work began, by reviewers who had no part in the plan and were given only the requirements and the plan. They worked concrete cases through it, recomputed its area, pin and timing budgets, and reported only faults that they could show with a failing case. The plan was then fixed, and the Specification describes the fixed design. No target was relaxed.

The last column names the test or run that covers each row and gives its result. Testbench tests are selected by ``+test=NAME`` and grouped into the twelve runs of the Specification. Every testbench run named in this document passes on the RTL of commit 327281f (``signoff run --only design,bench``), and a testbench figure comes from that run unless another run is named. The flow runs are recorded in ``runs/``. A check that has not been run is named as such.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - serious
     - With rotating priority among the three requester classes, a vector or write-back request on the bank that a matrix stream needs wins about half the time. A stream never makes up a lost cycle, so in the sustained run the matrix port receives only about 63 to 73% of peak.
     - A matrix stream always wins the bank it asks for. Vector and write-back requests use the banks the streams leave free, and a request that has waited ``AGE_LIMIT`` cycles (3 after reset) takes priority over the streams.
     - ``workload`` run, ``FIGURE throughput_pct`` 93.1 at ``STAGE_DEPTH`` 3 against at least 85, and 88.5 at depth 2 on the RTL of commit a78c412 (synth-depth). The count of matrix requests refused while another bank was idle is not measured. Requests, grants and idle banks do not reach the ports, and the sign-off rules forbid the testbench to reach inside ``dut``. The testbench is also compiled with the same defines for the RTL and for the gate-level netlists, so a reference guarded by a define would reach the gate-level runs as well.
   * - R2
     - serious
     - A row slot is held four cycles from grant to pop. With two rows per half (four slots per stream), A and B tiles at ``a_base`` 0x000 and ``b_base`` 0x010 start in bank 0, one stream runs a cycle ahead and holds its slots five cycles, and the port delivers four row pairs every five cycles, 80%.
     - A row is freed at the edge at which it leaves the port, and a stream's credit is its free rows less its rows in flight. ``STAGE_DEPTH`` is set from the first synthesis, three rows per half remove the loss, and ``throughput_pct`` is stated at the chosen depth.
     - ``samebank`` run with ``a_base`` 0x000, ``b_base`` 0x010 and 16 rows: ``FIGURE samebank_cycles`` 16 at ``STAGE_DEPTH`` 3, and 19 cycles at depth 2 on the RTL of commit a78c412 (synth-depth). ``workload`` run at depth 3, 93.1.
   * - R3
     - serious
     - The matrix streams hold bank 0. ``mdr_`` accepts D for register 8 and ``vwb_`` accepts V for register 8 a cycle later. With the two write-back ports taking turns, ``vwb_`` can be granted first, and register 8 ends with D although V was accepted later. A tie in one cycle fails the same way when the turn lies with ``mdr_``.
     - Within the write-back class the older buffered write is granted first, and ``vwb_`` first on a tie, so writes to one register complete in acceptance order.
     - ``hazard`` run passes. Both ports write one register at acceptance offsets of -3 to 3 cycles while tiles stream through every bank, and a vector operation or a tile then reads it against the reference model.
   * - R4
     - serious
     - To refuse a transfer in the cycle in which ``rst_n`` arrives, the ready and valid outputs would need a path from the ``rst_n`` pin to the output pin, with 1,176 - 470 - 640 - 35 = 30 ps for ``mop_valid`` and about 200 ps for ``iss_ready``. With registered outputs alone, a beat completes at the edge at which the logic behind the port resets.
     - ``rst_n`` is registered beside its pin as ``rst_q``, which resets the logic one edge later. The port handshake registers are cleared while ``rst_n`` or ``rst_q`` is asserted, and no combinational path runs from ``rst_n`` to an output.
     - ``core_reset`` and ``random`` runs pass, with a beat offered on every port at the first edge of reset and in the first cycles after release, and the handshake rules checked at every edge. On route-04's routed netlist, ``make handoff-figures`` finds no path from ``rst_n`` to any output, both by a search of the timing graph and by the timer (``runs/route-04-handoff.txt``). The script fails on a small netlist that has such a path.
   * - R5
     - serious
     - Configuration crossed to the core on a toggle. After an even number of ring writes the toggle is back at 0, so a reset of either domain alone makes no edge and the core keeps stale values. After writes to ``CTRL`` (``CLK_ON`` 1) and ``AGE``, a ring reset returns ``CLK_ON`` to 0 without an edge, the core keeps the override, and the datapath never sleeps.
     - Four-phase request and acknowledge. The ring side sends after every write, after its own reset and when the core requests a reload, and holds the data until acknowledged. The core requests a reload after its own reset.
     - ``ring_reset`` and ``core_reset`` runs pass after 0, 1 and 2 ring writes, each reset alone. The last write sets ``AGE_LIMIT`` to 0, and the run checks through the vector latency under matrix load that the core follows the ring's value after the reset.
   * - R6
     - serious
     - Status crossed to the ring on a toggle. A counter that changes at core cycles 0 and 4, 4.7 ns apart, toggles twice within one 10 ns ring period, so the ring either misses the change or captures the bus while it changes.
     - The core loads a new status snapshot only after the previous one has been acknowledged, so each value is held for a full round trip, about 35 ns.
     - ``ring`` run passes. Status is read back to back while the counters change every core cycle, and every read equals a value that the core's counter held.
   * - R7
     - serious
     - (a) The issue queues were not in the clock-gate enable, so an issue beat accepted in cycle N opened the gate for one edge and the operation waited with the datapath stopped. (b) A write-back offered in the cycle in which occupancy drops is acknowledged while its input register gets no edge, and the data is lost. A ready that followed the enable would need a path from ``iss_valid`` to ``vwb_ready`` with 1,176 - 470 - 590 - 35 = 81 ps.
     - Issue queue occupancy is an enable term, registered with the others in one hold register. ``vwb_ready`` and ``mdr_ready`` are built only from registers, a free input entry and the port's own wake register, whose term the hold register also holds. ``iss_valid`` and the reset only add edges, and ``iss_valid`` stays one OR level from the gate.
     - ``sleep`` run passes, with an issue beat, a write-back or both offered at every offset from 4 cycles before to 12 after the last row pair of a burst. The assertions in ``clk_ctrl`` that a write-back handshake or a non-empty issue queue implies the enable are active in every run and hold. On route-04's routed netlist, ``make handoff-figures`` finds no path from ``iss_valid`` or ``rst_n`` to ``vwb_ready`` or ``mdr_ready`` (``runs/route-04-handoff.txt``), and it fails on a small netlist that has one.
   * - M1
     - minor
     - The sustained run's random write-back registers hit registers that accepted operations still have to read. The Interface leaves the result undefined, so the run would report false mismatches.
     - The testbench models the SIMD sequencer's scoreboard and draws write registers outside the pending reads.
     - ``workload`` and ``random`` runs pass. The testbench draws every write register outside the pending reads and fails any write that breaks the rule.
   * - M2
     - minor
     - Latency counted from the arbiter request leaves out the issue and sequencer load cycles. From an issue beat with the datapath asleep, the first row pair appears in cycle 5, or 6 when the A and B tiles start in one bank.
     - ``row_latency_cycles`` counts from the issue handshake as cycle 0, starting with the datapath asleep, and is the worst over the run's tiles. Only the latency run prints it.
     - ``latency`` run, ``FIGURE row_latency_cycles`` 6 against at most 7.
   * - M3
     - minor
     - A tile at base 1020 with 16 rows covers registers 1020 to 1023 and then 0 to 11.
     - Tile addresses wrap modulo 1024, and the read-after-write match compares modulo 1024.
     - ``tiles`` run passes with wrapping BF16 and FP8 E4M3 tiles. The read-after-write match compares all ten bits, so it needs no test of its own for wrapping.
   * - M4
     - minor
     - When shift ends, the bank enable registers hold chain data, so the first functional edge can write a random row.
     - Leaving ``shift`` requires a core and a ring reset, and the register file contents are undefined after scan.
     - ``make check-shift`` on route-03 passes, and every chain returns a pattern after exactly its length on the routed netlist. ``make check-xprop`` on route-03 passes, with every flop and SRAM word unknown at the start, both resets applied and no control output unknown after reset. The shift simulation does not end with the resets, so the four-state run stands in for the state that shift leaves.
   * - M5
     - minor
     - About 6,200 scan flops of 0.36 um2 take about 2,250 um2, so the first estimate of 5,000 um2 of cells was low. Between 5,200 and 6,000 um2 is expected.
     - The outline is sized from the first synthesis, with scan flops, at 46% utilization (about 233 x 155 um).
     - Floorplan check of utilization and outline. The outline was sized from the depth 3 netlist, about 5,500 um2 of cells at the start of placement. Placement starts at 46.1% in place-03 and at 45.9% in route-02 (``make check-floorplan``).
   * - M6
     - minor
     - With the write-data select inside the channel, about 790 wires cross an 18 um channel mouth that offers about 650 M5 and M7 tracks before straps.
     - The write-data select stands just north of the mouth, so one write bus enters and about 530 wires cross. Wires may leave over the macros on M5 to M7, and the channel width is judged at global route.
     - Global routing in route-01 overflowed only in the channel of bank 2 and at its mouth, by one track on 15 edges, and cleared after 15 extra iterations. route-02 overflowed only in that channel and cleared after 18. route-03 cleared after 15 and route-04 after 14, and both end detailed routing with no marker. In route-04 the demand at each mouth at global route is at most 77.9% of the free tracks on any layer from M2 to M7 (``runs/route-04.rst``).
   * - M7
     - minor
     - The gate's early clock was taken as 250 ps. A stock clock tree can insert up to 480 ps below the gate, which leaves 671 - 480 - 55 = 136 ps for the enable path from ``iss_valid``.
     - The early clock is read from the clock tree report. Superseded by D2, which takes ``iss_valid`` off the gate.
     - Path report of the enable path into the ``cg_cell``. It has +554.3 ps after clock tree synthesis (cts-01), +577.4 ps on the routed design of route-03 and +551.9 ps at SS (+276.1 ps hold at FF) on route-04 with sign-off's parasitics (``make handoff-figures``).

Review of the design as built
-----------------------------

The specification as built was reviewed against the requirements and the reviewed plan in the same way, by a reviewer who had no part in the design, before the clock tree stage. Each fault was shown on a scratch copy of the RTL and the testbench. Six of the changes held (per-bank turns between vector and write-back requests, the one-cycle-late wake register, write-back entries that load whenever ready, the delayed staging shift, the copies of the vector head select, and the status crossing on a core reset at a 10 ns ring clock).

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - D1
     - serious
     - ``iss_ready`` needs room in both issue queues. A sender that offers a three-source vector operation and a 16-row tile on every beat keeps the matrix queue full, so the port takes one beat per tile. Over 2,048 cycles that gave 1,996 row pairs and 125 vector operations, a ``throughput_pct`` of 24.4, against 93.7 with at most two matrix operations outstanding.
     - No change to the RTL, since a registered ready cannot depend on the beat. The Interface now states that a full matrix queue holds off vector operations, and that the sustained throughput holds for a sender with at most two matrix operations issued and not completed.
     - ``workload`` run, whose sender keeps that rule, 93.1. ``workload_unpaced`` (in the run ``latency,samebank,workload_unpaced``) offers a tile on every beat it can, without the rule. ``FIGURE unpaced_throughput_pct`` is 24.4, from 2,001 row pairs and 125 vector operations in 2,048 cycles, and no more than four matrix operations are outstanding, as the queue and the staging buffers allow.
   * - D2
     - serious
     - The direct ``iss_valid`` term of the clock-gate enable drove no register, since the issue queues run on the free clock and ``hold_q`` already enables the first edge that uses an accepted beat. It still set the enable's critical path. From place-03's +357.0 ps less the trial tree's 436 ps lead of the gate clock, the path would miss by about 79 ps after the clock tree.
     - The gate enable is ``hold_q`` alone, and ``iss_valid`` ends at its D pin. Every bench run passes with the change.
     - ``sleep`` and ``latency`` runs pass with the assertions in ``clk_ctrl``. The path from ``hold_q`` into the gate has +554.3 ps after clock tree synthesis (cts-01) and +551.9 ps on route-04 with sign-off's parasitics.
   * - D3
     - serious
     - After a core reset, the reload capture clears ``reload_req`` and raises ``cfg_ack``. A second core reset seven cycles later raises ``reload_req`` again before the ring has seen it fall, because the two crossings differ in delay by up to a cycle. The ring side, which sent on the rising edge of ``reload_req``, saw no edge, and the core left reset with ``CLK_ON`` 0 and ``AGE_LIMIT`` 3 while the ring held ``CLK_ON`` 1.
     - The ring side sends for as long as it sees the reload request high, which costs at most one extra send.
     - ``core_reset`` run passes. ``reload`` (in the run ``core_reset,reload``) applies pairs of core resets with the ring at ``CLK_ON`` 1 and ``AGE_LIMIT`` 0. The second reset lasts 1 or 40 cycles and starts 1 to 50 cycles after the first. The capture is not visible at the ports, and a probe of it on a scratch copy of the testbench found the second reset at every offset from 1 to 12 cycles after the first reset's reload capture, at both lengths. After each pair the ring registers are read back, and the vector latency under matrix load must show ``AGE_LIMIT`` 0 in the core. The test passes. It fails on a scratch copy of the RTL whose core requests no reload after a reset. In simulation both synchronizers sample the request and the acknowledge at the same ring edges, so the ring side of the plan, which sent only on a rising edge of the request, passes as well. With the request delayed by 8 ns into the ring's synchronizer, as when it resolves a ring cycle late, the plan's ring side fails at a 40-cycle second reset 43 cycles after the first, and the level-sensitive ring side passes.

Second review of the plan
-------------------------

The plan was read a second time against the requirements by a reviewer who had no part in it. Nothing was run for the review. Each case was then turned into a test and run on the design as it stood (RTL of commit 327281f).

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - E1
     - serious
     - A write-back to R15 is offered while ``vwb_ready`` is low (the datapath clock is starting), and a tile with A base R0 is issued in the same cycle. The write is accepted an edge later and reaches row 15 before it is read, although acceptance order puts the tile first. The ALU cannot withdraw the offer, and acceptance of both at one edge was not defined.
     - The Interface now forbids issuing an operation while a write to one of its sources is offered and not yet accepted, and a write accepted at the issue beat's edge counts as first. The RTL already behaved so, because a read requests its bank at the earliest in the cycle after its issue beat, when the write is already buffered. The reference model applies the write first, and the bench asserts the sender rule in every run.
     - ``wbissue`` (in the run ``sleep,wbissue``) passes. From sleep, a write is offered while ready is low, and a tile and a vector operation that read it are issued at the write's acceptance edge and 1 to 3 edges later, on ``vwb_``, on ``mdr_`` and on both.
   * - E2
     - serious
     - Two slices are chained and a write is sent for the first. If a slice executed every frame whose incoming hop count is zero, the second slice would take the write again and a read would return the last slice's data. If it decremented before testing, the addressed slice would be off by one.
     - No change. The frame has a ``done`` bit that the executing slice sets, done frames are forwarded unchanged, and the hop count is tested before it is decremented (Interface, section Configuration ring).
     - ``ringchain`` (in the run ``ring,ringchain``) passes, with a ring node before and one after the block, frames with hop counts 0 to 3 and done frames, every node's registers read back.
   * - E3
     - serious
     - The core raises its status request, and a one-cycle core reset clears its handshake about 24 ns later while the ring is still synchronizing the request. The core then reloads the snapshot at once, and the ring can capture a changing status word.
     - The snapshot register was already left out of the core reset. Its reload after a core reset now waits 36 core cycles (42.3 ns), longer than the 40 ns round trip, where it waited 31 (37.6 ns). A read shortly after a core reset can then return a value from before it, and the Interface now states that bound.
     - ``statusreset`` passes, with 101 pairs of one-cycle core resets, the second 0 to 100 cycles after the first, under traffic, with the status registers read back to back.

Findings on route-03
--------------------

The records and scripts of route-03 were read after its sign-off run. Nothing was run for the reading. Each finding was then taken into route-04 (commit b626778) or an experiment beside it, and the last column gives what that run showed.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - C1
     - serious
     - The macros block M1 to M4, so M6 is the only horizontal signal layer over the macro row, and the macro grid laid two M6 straps every 5.4 um there. ``clknet_5_5_0_gclk`` took about 130 um of wire for a 45 um span between two bank channels, and ``net15662`` did the same.
     - The macro grid's M6 straps stand at 21.6 um. Nets still cross between channels because the placer puts some of one bank's logic in another bank's channel.
     - route-04: static drop 1.42% against 3%. M6 use over the macro row at global route 26.3% of the free tracks (route-03 25.4%), 106 gcells over 100% (136), ``doc/images/apricot_congestion_m6.png``. The worst slew pins still hang from a net from channel 2 to channel 0 (``net9801``, 560 ps), so the cross-channel placement stays open.
   * - C2
     - serious
     - Seven clock nets had sinks in two bank channels. Port registers on them were clocked up to 94 ps late at SS, against 58.8 ps.
     - Each channel's registers hang from a BUFx24 at the channel's north end before the tree is built, so the builder makes one tree per channel, entered through its mouth.
     - route-04: no clock net has sinks in two channels, at the tree or at global route. Port-register spread at global route +29.8, +26.5 and +24.3 ps at SS, TT and FF, and sign-off port skew 37.4 ps. The mean insertion is 415 ps at SS, and the free branch still carries 13 delay buffers (hold-buffers).
   * - C3
     - minor
     - The tree and global-route repair added 5,965 hold buffers, about 12% of the cells.
     - Classified by path class. The largest class is the inputs (3,133), whose need comes from the flow's 20 ps guard, the 8 ps hold uncertainty, the repair margin and the derate on the unshared part of the tree. Only BUFx2 can be used, because the platform bars the delay cells.
     - route-04: 4,989 hold buffers. hold-01, to global route with the delay cells freed: 2,875 hold cells, 42% fewer, not carried into the closing run. route-04 also showed 479 buffers on the inputs of ``u_bank0.u_sram_hi``, whose clock was hung from the register tree.
   * - C4
     - serious
     - ``vop_src`` outputs missed by 22.7 ps from ``u_vec.head_sel_q[0]`` through six buffers, the register standing 70 um from its selects.
     - Synthesis merges the four copies of the register into one. The flow moves it to the centre of its selects before repair builds the fan-out tree.
     - route-04: no ``vop_src`` output misses. The remaining output miss is ``mdr_ready`` (-16.1 ps on 3 endpoints), from a wake register about 290 um from its pin. The first repair pass closed ``mdr_ready`` but left ``vop_src0[3]`` 2.8 ps short through a slew buffer it had judged without wires (eco-04d); the second pass's threshold-voltage swaps on the select path closed it (eco-05b: every output met, worst setup +24.2 ps at ``mdr_ready``, ``runs/eco-05.rst``).
   * - C5
     - serious
     - The repairs on the routed databases (eco-01, eco-02) changed hundreds of cells and left router markers, so nothing repaired was signed off.
     - The bulk of closure moved before detailed routing (C1, C2, C4). The ECO keeps every untouched cell in place around legalization, repairs against the sign-off form of the constraints (with ``scan_en`` freed for the shift paths), reads sign-off's parasitics before the constraints, and makes the detailed route again from the guides. A second pass repairs what the first left, on sign-off's extraction of the first pass's routed database.
     - route-04 went to sign-off without repair and left three small misses. eco-03 on route-04 moved only its 236 new and resized cells, but repaired to the flow's input guard and, after a pin without access point, rerouted ``scan_en`` whole, and had 8,508 router markers after its first iteration (``runs/eco-03.rst``). eco-04a to eco-04c saw sign-off's misses exactly (hold -2.3 ps, setup -16.0 ps) and changed 26 cells, but routing among the kept wires stopped on pins without access points far from any change in each of four rounds, and the stored access points crashed the router (``runs/eco-04.rst``). eco-04d routes the whole design again from the guides with 0 markers and was signed off OPEN with two misses that the repair, judging its new nets without wires, took for met. A second pass (``make eco2``, ``runs/eco-05.rst``) on sign-off's extraction of eco-04d made only threshold-voltage swaps, whose nets keep their extracted wires, and repeaters on nets near the slew limit; eco-05b routed with 0 markers and ``make signoff`` from a clean checkout printed SIGNOFF PASS with nothing pending.
   * - C6
     - minor
     - The plan expected congestion at the four channel mouths at global route (M6 of the first review).
     - The usage at each mouth is drawn from the global-route guides on every layer (``make picture-congestion``).
     - route-04: demand at the mouths (y 80 to 100 um) is at most 77.9% of the free tracks on any layer (M3 at bank 2), and overflow cleared after 14 extra iterations.

Review of the group clock gates
-------------------------------

Clock gates for the register groups that hold their value in most cycles (runs/power-01.rst) were proposed as an architecture change: 24 ``cg_cell`` gates below the root gate, one for each staging row of each half, each collector operand slot, each bank's write data and each write-back entry, covering 6,164 of the 6,858 registers. A reviewer who had no part in the change was given only the specification, the interface description and the change with its RTL difference. Nothing was run for the review. The change and its flow steps were first built on a branch that was lost with its build folders (runs/power-02.rst, runs/power-03.rst) and were made again on the main line (runs/power-04.rst, runs/power-05.rst). They did not reach sign-off (runs/release-1.3.rst) and were taken off the main line again at commit f945840, so release 1.2.1 has no group gates. The last column gives what the runs of the change showed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - G1
     - serious
     - Each macro clock is taken from the tree net two levels above the bank register nearest its pin. That register is now most often a ``wdata_q``, which hangs below its bank's write-data gate, so the macro would be clocked only in cycles with a write load, and reads in other cycles would be lost.
     - Each bank's two macros hang from a clock mouth of their own on the ungated datapath clock, placed between their clock pins before the tree is built (``flow/cts_prepare.tcl``). Once the tree is built, the mouth is moved up the ungated tree one buffer at a time until the macro clock arrives at least 40 ps before the mean of the bank's registers at SS (``flow/cts.tcl``).
     - power-02: the four mouths stop on the datapath clock's delay chain, 1 or 2 buffers up, 4 to 18 ps under their targets. Macro-input hold misses before repair at FF fall from 1,077 to 317 endpoints (baseline 402). power-05: sign-off's gate-level simulation of the routed netlist passes (24 of 24 items); the layout is not signed off (one clock pin over the clock slew limit).
   * - G2
     - serious
     - Registers of one bank's write data are placed in a neighbouring bank's channel (97 in route-04), so one gate's clock net would have sinks in two channels, which the clock mouths were made to prevent.
     - The mouth step of the flow covers the output net of every clock gate, not only ``clk`` and ``gclk``: a gate's registers in a channel hang from a mouth buffer of that gate at the channel's north end.
     - At the clock tree of power-02, every write-data gate's registers lie in its own bank's channel (256 of 256), and the vector collector gates reach two channels each through their own mouths.
   * - G3
     - minor
     - The gate enables are combinational and are checked against the gate's own clock, which arrives before the registers' clock. An input port in an enable's cone would make that path long.
     - Every enable comes from registers: the staging rows from ``count_q``, ``wr_half_q``, ``shift_q`` and the crossbar's ``sel_read_q``, the collector slots from ``valid_q``, ``tail_q``, the issue queue's count and ``sel_read_q``, the write data from the write-back entries, and the entry gates from the wake registers and the pending flags.
     - The clock-gating checks of all 24 gates are reported by ``scripts/analysis/group_gates.tcl`` at SS and FF. Their values at the clock tree are in power-02 and power-03 (power-03b: worst +4.3 ps of setup at SS at the clock tree and +63.1 ps at global route, on ``u_vec.g_entry[1].g_operand[0].u_data_gate``; hold at least +145.8 ps at FF); power-05, first sign-off try, with sign-off's extraction (``make handoff-figures``): every group gate's enable has at least +56.4 ps of setup at SS and +141.1 ps of hold at FF.
   * - G4
     - minor
     - ``vwb_ready`` and ``mdr_ready`` now drive gate enables as well as their ports, and ``mdr_ready`` had the least setup slack of eco-05b (+24.2 ps).
     - No change. The ready nets lose 266 multiplexer selects each.
     - power-05: sign-off's slack items pass at every corner, worst setup +6.4 ps; the slack of ``mdr_ready`` itself was not read.
   * - G5
     - minor
     - The port registers now hang below group gates, and the tree builder balances gated and ungated branches coarsely, so port skew and hold on paths between the branches may grow.
     - The gates stand beside the root gate, so each gate's trunk starts where the datapath clock starts. Scan chains take one gate's registers after another. Each branch that takes input ports (the free branch and the two write-back gates) is moved up the tree one buffer at a time until its latest register leads the mean of all registers by 10 ps at SS, or its earliest by 25 ps (power-03; power-02 moved the free branch until it led the datapath registers by 60 ps, which put the issue queues 105 ps ahead of the mean, outside the port skew limit).
     - power-02: with the gates among their registers the mean insertion at SS grew by about 180 ps. With the gates beside the root gate the branches agree within 40 ps at FF. Shift-path hold misses fell from 3,843 to 364 endpoints with the chains by gate (baseline 358). power-03b: at the clock tree the issue queues lead the mean by 39 to 46 ps at SS and the vector write-back registers by 49 to 56 ps (platform wire estimate), within the 58.8 ps limit but near it, and by 26 to 33 ps on its global-route database with the flow's wire settings; 3,417 hold cells against the baseline's 4,348. power-05: after the first repair pass moved 26 leaf buffers of the port registers, sign-off's port skew is 45.7 ps at its worst corner.
   * - G6
     - minor
     - The head and middle staging rows are loaded in 48 to 58% of cycles, so their gates save less than the others, and the extra tree could use up the gain.
     - All rows are gated, so that the row shift needs no hold multiplexer.
     - power-02 gives the sustained power by class at the clock tree. The share of each group is not measured separately.
   * - G7
     - note
     - The reviewer found every new enable equal to the old load condition and every new next value equal to the old one in the cycles where the enable is high, through reset, sleep, wake, the write-back handshake, configuration, scan shift and capture, provided every gate meets its clock-gating check. The scan chain lengths and the test enable are unchanged.
     - No change.
     - The locked testbench, coverage and the mutation check pass on the RTL of the change (power-02). power-05: sign-off's equivalence (6 of 6 items) and gate-level simulation (24 of 24) pass on the routed netlist of the gated design.
   * - G8
     - note
     - The specification describes one datapath clock gate, the old macro clock rule, the gate as the only cell fixed by the flow and the eco-05b figures.
     - The specification is rewritten once the layout is signed off.
     - The Datapath clock gate and Clocks sections described the group gates and the new tree while the change was on the main line (power-05). With the change taken off again, the Specification describes release 1.2.1, which has one datapath clock gate.

Faults found in release 1.2
---------------------------

Two faults were reported against the signed-off design of release 1.2, each with its failing case. Both are repaired in release 1.2.1 by the status ECO (``eco/``, runs/eco-06.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - S1
     - serious
     - With ``MROWS`` or ``VOPS`` read on every ring cycle and both counters moving, a ring reset of 39 cycles was followed by reads of values that the counters held about 425 ns earlier. The ring reset cleared ``status_ack`` while the core kept its request and snapshot, and the ring side captured that snapshot after the release.
     - A ring reset sets ``status_ack``, so the core withdraws the request and loads a fresh snapshot after the release (Specification, section Configuration ring). On the routed database one AND gate becomes a NAND gate of the same footprint.
     - ``statusring`` in the ECO's testbench (ring resets of 1 to 40 cycles) fails on release 1.2's RTL and passes on the patched copy. Sign-off's equivalence check proves the ECO's layout against the synthesis of the patched RTL.
   * - S2
     - serious
     - ``scan_en`` was held constant in both sign-off modes, so no sign-off report timed its paths to the scan enables, the clock gate's test enable or the macro enables, at any corner.
     - ``scan_en`` is an ordinary input in ``shift``, with the shift budget (Specification, section Timing budgets).
     - Sign-off of the status ECO's layout in ``shift`` (runs/eco-06.rst).

Fault found in release 1.2.1
----------------------------

One fault was reported against release 1.2.1 with its failing case. It is repaired in release 1.2.2 by the handshake reset ECO (``eco/handshake_reset.patch``, ``eco/handshake_reset.tcl``, runs/eco-07.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 28 22

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - S3
     - serious
     - After a ring reset of one ``ring_clk`` edge, sampled at the edge at which ``status_ack`` falls in the normal course of the handshake, the acknowledge fell again at the first edge after the reset on the synchronizer's second stage, which still held a sample from before the reset, while the first stage held the core's new request. The ring side then captured a snapshot every second ring cycle, each on the request of the one before, until the next reset. The configuration crossing had the same fault after a ring reset, and after a core reset, which cleared ``cfg_ack`` while the ring side still held its request, so that the core acknowledged that request a second time after the release and the ring side took the second acknowledge for that of its next send.
     - The ring side's handshake registers (``status_ack``, ``MROWS``, ``VOPS``, ``pending_q``, ``cfg_req``) stay in reset one ``ring_clk`` edge longer than the other ring registers, through a second reset register, and ``cfg_ack`` has no reset (Specification, section Configuration ring). On the routed database one scan flop, one inverter and one AND gate are added, and 20 gate inputs move.
     - ``statusphase`` in the ECOs' testbench (one-cycle ring resets at every phase of the status handshake) fails on release 1.2.1's RTL and passes on the patched copy. At the rated clocks the configuration fault shows at no port, so ``make check-handshake`` probes both handshakes inside the RTL over the twelve runs. Sign-off's equivalence check proves the ECO's layout against the synthesis of the patched RTL.
