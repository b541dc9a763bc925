Status ECO on release 1.2 (eco-06, release 1.2.1)
==================================================

Two faults were reported against release 1.2 (Design review, section Faults found in release 1.2). After a ring reset, ``MROWS`` and ``VOPS`` could return a snapshot as old as the reset was long. ``scan_en`` was held constant in both sign-off modes, so no sign-off report timed a path from it. Release 1.2.1 repairs both as an ECO on release 1.2's signed-off layout, eco-05b, whose RTL, testbench and scripts stay as they are.

The status crossing
-------------------

A ring reset cleared ``status_ack`` and the ring's copies, while the core kept ``status_req`` high and ``status_data`` unchanged until it saw the acknowledge. Where the reset made the acknowledge fall, the core loaded a snapshot and raised its request while the ring side was still in reset, and after the release the ring side captured that snapshot, however long before it had been loaded.

The ring side now sets ``status_ack`` during its reset. The core sees the acknowledge high, withdraws its request and loads nothing, and after the release the acknowledge follows the synchronized request and falls once the withdrawn request has crossed. Only then does the core load a snapshot. The mend needs no new register, which would otherwise join scan chain 11, and on the routed database it is one gate: the next state of ``status_ack`` changes from ``~ring_rst_q & status_sync`` to ``ring_rst_q | status_sync``, a NAND of the two inverted inputs. The synthesis of the patched RTL maps it the same way (``NAND2x1_ASAP7_75t_R _41289_`` on the buffered ``ring_rst_q`` QN and the synchronizer's QN).

The other handshakes were read for the same cause. In the configuration crossing the ring side is the requester, and its reset clears its own request and sends again only once it sees the core's acknowledge low, with the values current then. A core reset drops ``status_req``, sets ``reload_req`` so that the ring sends again, and holds the next snapshot until the crossing's round trip has passed (the 42.3 ns settle). No other acknowledge is cleared by a reset while the other side holds a request. In the constraints, ``scan_en`` was the only port under case analysis.

The ``statusring`` test (in ``eco/status_ack.patch``) applies ring resets of 1 to 40 ring cycles while 16-row tiles and one-source vector operations keep both counters moving, and reads ``MROWS`` and ``VOPS`` on every ring cycle. The model holds each read to the Interface's bound, 10 ring plus 10 core periods outside core resets, and allows zero only within 12 ring periods of a ring release. On release 1.2's RTL with the patched testbench (a local Verilator build)::

    BENCH FAIL  VOPS read 134, which the counter did not hold since 3511.61 ns or is older than the previous read (134) (test statusring, 3633.370 ns, cycle 3090)

With the patched RTL it passes, and so do all twelve runs, at the 10 ns ring clock and with ``+ring_period_ns=13.7``. A first version of the test matched a zero read after a ring release to the counter's wrap to zero and then failed a later, correct read as older than it; the model now takes a zero read within the release window as the reset value before it searches the counter's history. A build of the patched copy that printed each zero read found zero for at most 5 ring periods after the release at 10 ns (seeds 1 to 3), 6 at 13.7 ns, and 12 at a 1 ns ring clock, which lies outside the allowed range.

``signoff run signoff/apricot_status.toml --only design,bench,coverage,mutants`` on the patched copy passed: bench 16 of 16 items (``bench_throughput_pct`` 93.1, row latency 6), coverage 3 of 3, mutants 2 of 2 with the three control survivors that the README lists.

scan_en
-------

``constraints/shift.sdc`` no longer holds ``scan_en`` at 1 in sign-off, so it is an ordinary input of the ``shift`` mode with that mode's budget (4,000 ps of 10 ns). ``func`` still holds it at 0. A session with the flow's SS and FF Liberty and the flow's extraction of the rebuilt routed database before the repair passes (not committed) timed it before the layout run: worst hold +28.0 ps at FF into ``u_iss.mq_entry[0][21]/SE`` through the existing buffers of the ``scan_en`` tree, worst setup +4,841.8 ps into ``u_stage_a.row_q[242]/SE``, and +342.1 ps of hold into the chain 11 registers on ``ring_clk``.

The layout
----------

The ECO is made on eco2's routed database by ``eco/status_ack.tcl`` (``make status``, flow variant ``status``). The script finds ``u_ring.status_ack``, the AND2x2 gate on its D pin, and the input that an inverter of the synchronizer's QN drives. It swaps the gate for a NAND2x1 of the same width, moves that input to the QN net and routes the changed nets globally again. As in the repair passes, the whole detailed route is then made again from the guides (``flow/eco_route.tcl``), because routing among kept wires stopped on pins without access points in this design (``runs/eco-04.rst``). The fill stays as it is.

A first version of the script removed the inverter, taking it for the gate's only load. A trial on the rebuilt routed database before the repair passes, stopped before detailed routing, found a second load, the AND gate of the capture condition (``_47296_``), and the script stopped on its own check. The inverter now stays. A second trial of the corrected script, also stopped before detailed routing, gave a netlist that passed sign-off's ``equiv``, ``structure`` and ``crossings`` against the synthesis of the patched RTL, and the same ``equiv`` check failed on the unchanged database (5 of 6 items), as it must.

The build (commit f945840 to 8b47cde, fourteen threads)
--------------------------------------------------------

A clone of the main line beside the project's checkout, with its build folder linked to a new, empty folder, ran ``make eco2`` from commit f945840, whose RTL, testbench, constraints and scripts equal release 1.2's (commit 7a9b8cb). The ECO's commits were pulled into the clone while the first repair pass ran; none of them changes an input of a stage up to ``eco2``. The rebuild repeated release 1.2's repairs line for line::

    eco: before, hold -2.3 ps, setup -16.0 ps
    eco: 29 new or resized cells
    eco2: before, hold 5.8 ps, setup -3.0 ps, 2 pins over the slew limit
    eco2: 11 threshold-voltage swaps
    eco2: 8 repeaters
    eco2: after the repair (the new nets without wires, slew against the limit less the margin), hold 5.8 ps, setup 24.4 ps, 0 pins over the slew limit

``make views-commit`` and then ``make signoff SIGNOFF_FLAGS=--record`` followed in the same clone. The ECO::

    status_ack: _41291_ (AND2x2_ASAP7_75t_R) reads net10712 on A and _16293_ on B
    status_ack: _41291_ is now NAND2x1_ASAP7_75t_R on net10712 and _06828_
    eco: 1 cells changed, 3 nets routed globally again
    eco: wires of 47491 nets removed, detailed routing from the guides
    [INFO DRT-0199]   Number of violations = 0.

Sign-off and the project's own checks printed::

    SIGNOFF PASS apricot_status: 30 passed; not applicable: antenna, levels, faults, record
    own checks: 6 passed, 0 failed

``frozen`` passed 6 of 6 items: 1 cell resized, none added, removed or moved, with the ports, pins, pin order, outline, clock tree and placement unchanged. The whole detailed route was made again, so it counts 20,880 nets rerouted. ``equiv`` proved the layout's netlist against the synthesis of the patched RTL, and ``rtl`` against the patched RTL itself.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - eco-05b (release 1.2)
     - eco-06
   * - setup slack at SS, TT, FF (``func``)
     - +24.2, +151.0, +211.9 ps
     - +23.0, +149.7, +216.3 ps
   * - hold slack at FF, TT, SS
     - +5.1, +13.8, +27.0 ps
     - +5.5, +14.4, +27.4 ps
   * - port skew
     - 37.9 ps
     - 37.1 ps
   * - wire length
     - 670,712 um
     - 670,598 um
   * - power (``power_mw``, with the macros)
     - 56.208 mW
     - 56.204 mW
   * - timed endpoints
     - 32,316
     - 39,183

The timed endpoints grow by 6,867 with ``scan_en`` no longer held in ``shift``. In that mode sign-off's reports hold 13,726 endpoint slacks, setup and hold, that start at ``scan_en``: the scan enables of all 6,858 registers, chain 11 included, the test enable of the datapath clock gate (``u_clk.u_gate.u_icg/SE``) and the chip enables of the macros. Its worst figures:

.. list-table::
   :header-rows: 1

   * - ``scan_en`` in ``shift``
     - SS
     - TT
     - FF
   * - worst setup slack (``u_stage_a.row_q[242]/SE``)
     - +4,379.2 ps
     - +4,675.9 ps
     - +4,842.9 ps
   * - worst hold slack (``u_iss.mq_entry[0][21]/SE``)
     - +93.6 ps
     - +51.0 ps
     - +28.5 ps

The clock gate's test enable has +428.8 ps of hold at FF, and the macro chip enables at least +5,120 ps of setup. The own checks gave SLVT 4.8% of 46,110 cells and idle power 2.152 mW against 24.939 mW sustained (8.6%), and every chain returned its pattern.

Committed views
---------------

``make views-commit`` wrote the views of eco-06, and the sign-off run read them, so ``rebuilt`` passed (6 of 6). The LEF is unchanged. The Liberty values move by up to about 2 ps, since the detailed route was made again, and the reference registers of the port delays change (``u_vec.data_q[97]`` for ``clk``, mean 415.2 ps at SS). ``shift.sdc`` no longer holds ``scan_en``.

The sign-off of a clean checkout
--------------------------------

With the views and ``runs/signoff.csv`` committed (commit 8b47cde), a clean clone of that commit, its build folder linked to the same build, ran ``make signoff`` with no argument. Every stage up to ``status`` was kept by its content hash, the views were written again, and the sign-off run and the own checks printed::

    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS apricot_status: 31 passed; not applicable: antenna, levels, faults
    own checks: 6 passed, 0 failed

``make handoff-figures`` on the same build (``runs/eco-06-handoff.txt``) gave the arbiter loop +309.5 ps of setup at SS (sequencer address, eco-05b +303.0 ps) and +11.4 ps of hold at FF (arbiter state, eco-05b +12.6 ps), the root gate enable +553.2 ps of setup and +275.0 ps of hold, and no path from ``rst_n`` to an output or from ``iss_valid`` or ``rst_n`` to the write-back ready outputs.

``signoff run signoff/apricot_status.toml --release`` on the same build (``-D variant=status``, 14 jobs) printed::

    SIGNOFF PASS apricot_status: 31 passed; not applicable: antenna, levels, faults

``make test-check-views-sdc``, ``make test-own-checks`` and ``make test-handoff-bad-inputs`` on the same build failed each check on its bad inputs, as they must (the hand-off SDC check on both of its inputs; SLVT share, scan shift, four-state reset and idle power; loop groups, port paths, gate enable and the figures script).

Wall time and peak memory by step
---------------------------------

From ``make build-times`` on the build. The stages up to ``status`` are those of the first run from the empty build folder, during which the clone's checkout took the ECO's commits and, for about 16 minutes of the first repair pass, a 2-thread run of ``make ci`` on another clone shared the machine; views, sign-off and own checks are those of the clean checkout's run.

.. list-table::
   :header-rows: 1

   * - make step
     - wall time (min)
     - peak memory (GB)
   * - synth, floorplan, global_place, place, cts
     - 0.8, 1.1, 3.1, 1.0, 1.4
     - 1.5 at most
   * - route (global route 15.9, detailed route 29.8)
     - 46.0
     - 26.5
   * - final
     - 3.3
     - 2.5
   * - eco: extraction, repair and routing, final
     - 1.7, 28.7, 3.1
     - 27.4
   * - eco2: extraction, repair and routing, final
     - 1.7, 28.3, 2.9
     - 28.1
   * - status ECO, final
     - 30.2, 3.8
     - 28.2
   * - views at SS, TT and FF, eco-synth
     - 0.5, 0.5, 0.6, 0.6
     - 1.2
   * - sign-off run, own checks
     - 8.2, 3.0
     - 7.5
   * - all steps
     - 170.8
     - 28.2

Not run or open
---------------

- The status ECO's layout was built in one clone whose checkout took the ECO's commits during the second pass. The sign-off of a clean checkout reused that build folder, whose stages its content hashes kept; an empty build folder at the final commit was not run.
- The ECO makes the whole detailed route again, so the layout is not eco-05b's wire for wire. The Integration notes' figures of eco-05b that sign-off does not measure (``make handoff-figures`` and the hand-off tables) are given for eco-06 where they were measured again, as the notes say.
- The test of the status bound at ring periods other than 10 ns rests on local Verilator runs of the patched bench, not on a sign-off check.
- ``eco/status_ack.tcl`` repeats the ten-line driver lookup of ``flow/eco.tcl`` (``duplicates``). Moving it into ``flow/eco_route.tcl``, which both could read, would change an input of the second repair pass and so redo the released layout.
