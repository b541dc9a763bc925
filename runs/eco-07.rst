Handshake reset ECO on release 1.2.1 (eco-07, release 1.2.2)
============================================================

One fault was reported against release 1.2.1 (Design review, finding S3). After a ring reset of one ``ring_clk`` edge, sampled at the edge at which ``status_ack`` falls in the normal course of the handshake, the ring side captured a status snapshot every second ring cycle until the next reset. Release 1.2.2 repairs it, and the same fault in the configuration crossing, as an ECO on eco-06, release 1.2.1's signed-off layout.

Cause
-----

The status ECO sets ``status_ack`` at the edges at which ``ring_rst_q`` is high, and a one-edge reset gives one such edge. At the next edge the acknowledge followed the synchronizer's second stage, which still held the request as sampled before the reset, while the first stage already held the request that the core had raised on seeing the acknowledge low. The acknowledge fell, the core loaded the next snapshot, and the ring side captured it on the withdrawn request two ring cycles later. From then on every capture was triggered by the previous snapshot's request.

The other handshakes were read again for the same cause, a reset that forces one side's request or acknowledge while the other side's synchronizer still carries samples from before. Two more cases were found:

- Configuration after a ring reset. The ring side clears ``cfg_req`` and can send again at the first edge after the reset on an acknowledge sample taken before the core saw the request fall, then lower the new request one edge later on the acknowledge of the old one.
- Configuration after a core reset. A core reset cleared ``cfg_ack`` for a cycle while the ring side still held its request. The core then captured the same request again after the release and raised a second acknowledge. The ring side, having sampled the cleared acknowledge after lowering its request, sent again and took the second acknowledge for that of the new send.

At the rated clocks the core answers within a ring cycle, so in both configuration cases every send still reached the core with current values and no port showed the fault. The status crossing across a core reset needs no change, because the core waits 36 cycles after a core reset before it looks at the acknowledge again.

Mend
----

The ring side of both handshakes (``status_ack``, ``MROWS``, ``VOPS``, ``pending_q``, ``cfg_req``) is held in reset one ``ring_clk`` edge longer than the other ring registers, through a second reset register ``ring_rst_qq``, so every synchronizer sample that it acts on after the reset was taken once the core had seen the forced value. ``cfg_ack`` has no reset and follows the synchronized request at every edge. Both are in ``eco/handshake_reset.patch``, which ``make eco-src`` applies after ``eco/status_ack.patch``.

Tests
-----

``statusphase`` (in the patch) reads ``VOPS`` on every ring cycle under the traffic of ``statusring`` and applies one-cycle ring resets 0 to 6 ring cycles plus 0 to 8 core cycles after an observed snapshot, three times each (189 resets at 10 ns). Two snapshots fewer than six ring cycles apart fail the run. The model also no longer matches a status read to a value that the counter held only before the last ring release. Local Verilator builds, seed 1:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``ring_reset,statusring,statusphase``
   * - release 1.2 (no ECO)
     - ``BENCH FAIL  VOPS read 125, which the counter did not hold since 5963.37 ns`` (5,993 ns, ``statusring``; 7,223 ns with the previous model)
   * - release 1.2.1 (status ECO)
     - ``BENCH FAIL status snapshots arrived 2 ring cycles apart, at least 6 expected (VOPS read 166 at 39283.370 ns, then 172 at 39303.370 ns, after a one-cycle ring reset requested 0 ring cycles and 0 core cycles after the arrival read at 39223.370 ns)``
   * - patched copy
     - ``189 one-cycle ring resets, 641 snapshot arrivals, the closest 6 ring cycles apart``, BENCH PASS; all twelve runs pass, also with ``+ring_period_ns=13.7`` (252 resets)

Seeds 1 to 8 (``+verilator+seed``) gave the same result, but they change only the initial state, not the stimulus, so they add little. In a trial copy that reported instead of stopping, about one reset in four triggered the fault on release 1.2.1's RTL, at every ring period from 9.9 to 13.7 ns.

The configuration cases show at no port, so ``make check-handshake`` binds two probes into the RTL (``tests/own/handshake_probe.sv``) and runs the twelve runs. Counted over all twelve:

.. list-table::
   :header-rows: 1

   * - RTL
     - configuration sends lowered on an acknowledge sampled no later than their own rise
     - status captures of a request raised after the capturing sample
   * - release 1.2.1, scratch build with a directed sweep of ring resets after a ring write
     - 7 of 108
     - 408 of 576
   * - release 1.2.1, ``core_reset,reload``
     - 8 of 371
     - 0 of 948
   * - ring side mended, ``cfg_ack`` still reset, ``core_reset,reload``
     - 8 of 371
     - 0 of 947
   * - patched copy (``make check-handshake``)
     - 0 of 1,075
     - 0 of 3,604

The first three rows come from scratch builds of the probes before the check was written. The directed sweep is not part of the check or the testbench. ``make test-check-handshake`` applies ``tests/cases/handshake_unmended.patch``, which takes both mends out of the copy, and the check fails on it (8 configuration sends out of order in ``core_reset,reload``, and ``statusphase`` fails). A first version of the status probe took the request's rise from a sample at the core's clock edge and so placed it up to a core cycle late; it flagged 38 captures in the core reset runs of the patched copy. The probe now takes the rise at the instant the request changes.

``signoff run signoff/apricot_handshake.toml --only lock,design,bench,mutants,coverage`` on the copy (with the ring side mended, before ``cfg_ack`` lost its reset) passed: bench 16 of 16, coverage 3 of 3, mutants with the three control survivors that the README lists. The full sign-off below repeats these checks on the final copy.

The layout
----------

``eco/handshake_reset.tcl`` (``make handshake``, flow variant ``handshake``) works on eco-06's routed database. It finds the buffered inverse of ``ring_rst_q`` (``net10712``) and, from the D pin of each of the 19 handshake registers, the one gate input on that net, which forces the register's reset value when low. Those inputs move to a new net, the AND of ``net10712`` and the inverse of a new scan flop ``u_ring.ring_rst_qq``. The flop stands on ``ring_rst_q``'s clock leaf and is stitched into chain 11 right after ``ring_rst_q``, so the variant has its own chain record. On the core side, the AND gate of ``cfg_ack``'s next state takes the synchronized request on both inputs. Only the new cells move, and the whole detailed route is made again from the guides::

    handshake_reset: net10712 drives 19 handshake reset inputs and 4 others
    handshake_reset: _41333_ reads net10719 and _16548_
    handshake_reset: u_ring.ring_rst_qq shifts from ring_rst_q into u_ring.ring_out_valid; 19 reset inputs moved to u_ring.handshake_rst_low
    eco: 3 cells changed, 7 nets routed globally again
    eco: wires of 47489 nets removed, detailed routing from the guides
    [INFO DRT-0199]   Number of violations = 0.
    handshake_reset: u_ring.ring_rst_qq (SDFHx1_ASAP7_75t_L) at 5.454 142.560 um

Before the routed run, a trial of the script stopped after legalization passed sign-off's ``equiv`` and ``frozen`` checks against the synthesis of the patched RTL (``cells_added`` 3, nothing removed, resized or moved; fillers are not counted). A first routed run without the ``cfg_ack`` change (flow variant ``ringhold``, renamed since) passed every sign-off check but ``rebuilt``, whose views had not been renewed; it is superseded and its database is not used.

The ECO took 26.0 min (26.5 GB peak) and its final report 2.5 min on 14 threads (`make build-times`). The whole chain, every step once, comes to 202.5 min on 14 threads, the clean checkout's views, sign-off and own checks included.

Sign-off
--------

``make views-commit`` and then ``make signoff SIGNOFF_FLAGS=--record`` on the build printed::

    SIGNOFF PASS apricot_handshake: 30 passed; not applicable: antenna, levels, faults, record
    own checks: 7 passed, 0 failed

``frozen`` passed 7 of 7 items (3 cells added, none removed, resized or moved; the clock tree changed only by the new register, which ``[frozen]`` excepts). ``equiv`` proved the layout's netlist against the synthesis of the patched RTL, and ``rtl`` against the patched RTL itself.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - eco-06 (release 1.2.1)
     - eco-07
   * - setup slack at SS, TT, FF (``func``)
     - +23.0, +149.7, +216.3 ps
     - +21.4, +147.9, +216.4 ps
   * - hold slack at FF, TT, SS
     - +5.5, +14.4, +27.4 ps
     - +5.7, +14.3, +26.7 ps
   * - port skew
     - 37.1 ps
     - 37.4 ps
   * - ``scan_en`` in ``shift``: worst setup at SS, hold at FF
     - +4,379.2, +28.5 ps
     - +4,368.4, +27.9 ps (13,728 endpoint slacks)
   * - cells placed, registers
     - 46,110, 6,858
     - 46,113, 6,859
   * - wire length
     - 670,598 um
     - 670,741 um
   * - power (``power_mw``, with the macros)
     - 56.204 mW
     - 56.204 mW

The own checks gave SLVT 4.8% of 46,113 cells, idle power 2.152 mW against 24.936 mW sustained (8.6%), every chain returning its pattern (chain 11 now 52 registers, so its output is no longer inverted), no control output unknown after reset, both hand-off SDC files read alone, and both handshakes in order. ``make handoff-figures`` (``runs/eco-07-handoff.txt``) gave the arbiter loop +307.4 ps of setup at SS (sequencer address) and +12.1 ps of hold at FF (arbiter state), and the root gate enable +552.6 ps of setup and +275.5 ps of hold.

The views' ``ring_clk`` delays now count from ``u_ring.ring_rst_qq``, the register nearest the mean arrival. The LEF is unchanged. In ``shift.sdc`` the resolved form has 6,002 commands against 6,003 before.

The sign-off of a clean checkout
--------------------------------

With the views and ``runs/signoff.csv`` committed (commit c8fff80), a clean clone of that commit, its build folder linked to the same build, ran ``make signoff`` with no argument. Every stage up to ``handshake`` was kept by its content hash, the views were written again, and the sign-off run and the own checks printed::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS apricot_handshake: 31 passed; not applicable: antenna, levels, faults
    own checks: 7 passed, 0 failed

``make handoff-figures`` in the clone gave the figures above (``runs/eco-07-handoff.txt``). ``signoff run signoff/apricot_handshake.toml --release`` on the same build (14 jobs) printed::

    SIGNOFF PASS apricot_handshake: 31 passed; not applicable: antenna, levels, faults

``make test-check-views-sdc``, ``make test-own-checks`` (on the signed-off database, its SPEF and the handshake variant's chain record) and ``make test-handoff-bad-inputs`` on the same build failed each check on its bad inputs, as they must. For about 17 minutes of the clone's sign-off, ``.ci/run`` on another fresh clone of c8fff80 with an empty HOME shared the machine and printed "5 passed, 0 failed" (17 min 16 s).

Not run or open
---------------

- The ECO was built on the build folder that made eco-06 from an empty folder; a rebuild of the final commit from an empty build folder was not run.
- The ECO makes the whole detailed route again, so eco-07 is not eco-06 wire for wire.
- The configuration faults show at no port at the rated clocks, so the testbench does not see them; ``make check-handshake`` probes them inside the RTL, outside the sign-off command.
- The bench's seeds change only the initial state; ``statusphase`` runs one stimulus.
- The six-cycle spacing of snapshots is checked across one-cycle ring resets only (``statusphase``). Across longer resets it rests on the reasoning of the Specification, and ``make check-handshake`` sees the order of the captures in ``statusring``'s resets of 1 to 40 cycles.
- ``make signoff SIGNOFF_VARIANT=status`` no longer signs off eco-06, since the copy takes both patches; eco-06's sign-off configuration is at commit 8b47cde.
- ``eco/handshake_reset.tcl`` repeats the preamble and an assertion procedure of ``eco/status_ack.tcl`` (``duplicates``). Sharing them would change an input of the status ECO's stage and redo the released layout.
- The status bound at ring periods other than 10 ns rests on local Verilator runs, not on a sign-off check.
