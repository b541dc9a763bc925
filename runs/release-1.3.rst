Rebuild of the gated design from an empty build folder (release 1.3)
====================================================================

Release 1.3 is the gated design (24 group clock gates, ``runs/power-01.rst`` to ``runs/power-05.rst``) rebuilt by ``make`` from a clean checkout with an empty build folder, on the 14 threads of ``flow/threads.mk``, on a machine of 15 cores and 47 GB. This record holds that rebuild, which is called rel-1.3 in the project's records.

How it ran
----------

1. A clone of commit 6877208 beside the project's checkout, with its build folder linked to a new, empty folder, ran ``make eco``: synthesis to detailed route and the first repair pass. Commit 6877208 and the later commits of this record change only the second pass, the first pass and the records, so the stages before the first pass are those of every later commit.
2. Its second pass stopped in sign-off's extraction of the first pass's database: ``1 of 39284 loaded nets have no or partial parasitics (unrouted or open?): net17842``, at SS, TT and FF. That net is the output of ``eco_gate_driver_1``, the BUFx24 that the first pass gives the gate of staging row 1, whose own slew was over the limit. It had no guide and no wire: the pass inserted the gate drivers before the incremental global route started, and the detailed route ended with 0 violations without it. Commit 386594d starts the incremental global route before the first change to the netlist and stops either pass when a signal or clock net of two pins or more has no wire after its detailed route (``flow/eco_routed.tcl``). Run alone, that check fails on this first-pass database (``1 nets of two pins or more have no wire: net17842``) and passes on power-05's.
3. The clone was moved to commit 386594d. ``make views`` kept synthesis to the final stage by their input hashes and ran the first pass again. The pass moved 24 leaf buffers of the port registers up the tree, gave three staging-row gates a driver, changed 814 cells and routed 1,567 nets globally again; its detailed route ended with 0 violations in 39 minutes, and the new check printed ``eco: every signal and clock net of two pins or more has a wire``.
4. On sign-off's extraction of that database the second pass found hold at -7.3 ps, setup at -50.8 ps and one pin over the slew limit. Its setup repair, run with ``-sequence vt_swap -match_cell_footprint``, changed ``place11497`` from BUFx10_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL, and the pass stopped on its own check that it makes threshold-voltage swaps only. Commit 0c3c08a puts such a change back and goes on. The clone was moved to 0c3c08a and the second pass started again.
5. This time the setup repair made 120 threshold-voltage swaps, put the resized buffer back and ended at -46.8 ps (``mop_a[52]``, 18 endpoints violating, ``RSZ-0062 Unable to repair all setup violations``). The pass then stopped in its repeater step: ``eco2: slew violation on scan_out[5], which has a port or no cell driver``. The port itself was under the limit and within the margin, and the step skipped it, but the pin of its driver was within the margin too and brought the port's net in. Commit 1ee2b51 leaves a port's net without a repeater while none of its pins is over the limit, and stops the pass otherwise.

No later step ran on this rebuild: with the ``mop_a`` outputs 46.8 ps short after the second pass's swaps, sign-off would fail on setup, and the session had no time for another layout.

The layout is not power-05's
----------------------------

Synthesis of the same RTL with the same settings and tools wrote a netlist with the same cells by type as power-05's, but 21 of its lines differ: ``u_vec.head_sel_q[0]`` drives 15 buffers, and which buffer drives which of the 3 copies ``u_vec.head_sel_q[1..3]`` and the 12 ``scan_out`` ports differs. The canonicalized RTL that synthesis reads is the same file byte for byte; the scripts differ only in the path of the build folder. ``make synth WORK_HOME=/var/cache/apricot/sa`` from the project's checkout, run twice from an empty folder, wrote the same netlist both times, and a third one, different from both builds'. With ``WORK_HOME=/var/cache/apricot/sb``, a path of the same length, it wrote that same netlist again, and with ``/var/cache/apricot/sccc`` (two characters longer) it wrote the rebuild's netlist byte for byte, although the rebuild's path (``/work/rel-1.3/build/apricot``) differs in length and characters. So the netlist follows the build folder's path, not chance: two paths of one length gave one netlist, and two paths of different lengths gave one other netlist, so the length alone does not decide it. Which step of synthesis reads the path into its result was not traced. Every later stage differs from there: the clock tree stage inserted 285 hold buffers (power-05 2,746), global route 362, and before the first pass sign-off's extraction gave setup -61.9 ps and hold -12.9 ps (power-05 -27.5 and -19.5 ps). So a rebuild in another checkout need not give the same layout, and the ``rebuilt`` check, which compares the committed views with the build's, can fail on such a rebuild. This is listed as open.

Why setup is 50.8 ps short after the first pass
-----------------------------------------------

The worst paths end at the ``mop_a`` outputs (``mop_a[52]`` -50.8 ps, ``mop_a[63]`` -43.5, ``mop_a[56]`` -39.7, ``mop_a[55]`` -37.2 ps at SS). The path of ``mop_a[52]``, read on the first pass's database with the second pass's SS extraction, starts at ``u_stage_a.rd_half_q`` (clock at 776.0 ps) and goes through its select fan-out (``place11498``, ``place11497``, ``wire17154``, ``place11483``, 38 loads, 57.2 fF) to one NAND2x2 and OA21x2 of the output select, whose NAND stage takes 129.8 ps for a 0.7 fF load, so most of it is the wire from the fan-out tree. The output buffer ``place5568`` (BUFx24) then drives 41.3 fF to the port, which it reaches 70.1 ps later with a slew of 211.9 ps. The output external delay is 640 ps against a capture clock at 1,896.4 ps (``u_wb.vwb_pend_data[57]``, the register nearest the mean). The select gates stand at x = 111 um and the output buffer at (114.5, 90.2) um, 125 um from the pin on the east edge at x = 239.5 um; the select tree's last buffer stands at x = 144.5 um and ``rd_half_q`` at x = 56.7 um. In power-05 the output buffer of the same port stood at x = 126 um, and the ``mop_a`` outputs were the worst paths there too (-8.7 ps at ``mop_a[6]`` before the second pass, +6.4 ps worst after it). Over all 512 ``mop_a`` and ``mop_b`` ports, the driver of each stands a median of 54.8 um from its pin in power-05 and 53.4 um in rel-1.3, and at most 132.4 and 147.9 um (first-pass databases, Manhattan distance from the driver's output pin to the port's pin). So both layouts leave the output select of ``mop_a`` in the middle of the die, and how far it lands from the pins moves the outputs by tens of picoseconds from one placement to the next. The flow places the collector, write-back and drain registers under their pins but leaves that select to the placer. A fix at the cause would place the last gates before each ``mop_a`` port near its pin, as ``flow/collectors.tcl`` places the registers; it is not written.

Why synthesis followed the paths
--------------------------------

A synthesis run from a second checkout of the same commit (``/tmp/othercheckout/apricot-x``) with the build folder's path made fixed wrote a netlist that differed from the project's checkout's again, in the same 15 buffers. Its Yosys log was the same line for line, apart from times and one ``cp`` of the constraints. The difference is in the netlist's ``src`` attributes: the front end writes each source file's resolved path, relative to the working folder, into every cell, so the attribute strings differ in length from one checkout to the next, and the choice of which buffer drives which copy followed them. Commit 077025b runs synthesis on copies of ``rtl/``, ``flow/``, ``constraints/`` and ``design.json`` under one fixed folder (``/tmp/apricot-synth/src``), writes through a link to the build folder, and runs ORFS under ``env -i`` with a fixed ``PATH``, ``HOME`` and thread count (4); ``flock`` keeps two syntheses from sharing the folder. Run from the project's checkout with a build folder at ``/var/cache/apricot/synthtest/a`` and from the second checkout with its own build folder, an empty ``HOME`` and one more environment variable, it wrote the same ``1_2_yosys.v`` (md5 137605aa) and the same ``1_synth.odb`` (md5 63d9058f). The later stages were not tried at two paths.

The mop outputs: head rows beside their pins
--------------------------------------------

Commit ff0f754 places the 1,024 head-row registers of ``u_stage_a`` and ``u_stage_b`` (row 0 of both halves, whose 2:1 select on ``rd_half_q`` drives each ``mop_a`` or ``mop_b`` bit) and the 22 head info registers FIRM in the row nearest their pin on the east edge, at half density from the edge inward (``flow/collectors.tcl``). On the floorplan of the new synthesis they stand from x = 211.2 to 234.5 um, at most 28.5 um from their pins. The paths into the head rows had over 400 ps of setup slack at placement in power-05.

rel-1.3b, a clone of ff0f754 with an empty build folder, reached the clock tree with setup at +8.3 ps after repair, but with the ``mop_b`` outputs at +0.6 ps in a probe with the tree and placement parasitics: the placer had left ``u_stage_b.rd_half_q`` at (74.5, 122.3) um beside the row counters, and its fan-out to the selects on the east edge took 225 ps through three buffers (``place11844`` at x = 117.9, ``place11834`` at 226.2, ``place11832`` at 234.1 um). The output buffer of ``mop_b[12]`` was a BUFx2 40 ps before the pin, where rel-1.3 had a BUFx24 at 125 um. Commit 03f0c99 moves both half selects after global placement to the centre of their selects, as ``flow/select_place.tcl`` already did for the vector head select: on rel-1.3b's global placement to (231.2, 105.5) and (229.3, 107.1) um, 536 and 522 loads. rel-1.3b's global route ended with no overflow after extra iterations and setup +1.4 ps after repair (worst ``u_wb.vwb_pend/D``), 143 hold buffers; its detailed route was stopped, since rel-1.3c replaced it.

rel-1.3c, a clone of 03f0c99 with an empty build folder, 14 threads: the clock tree stage ended with setup +14.5 ps after repair and 1,611 hold buffers. The same probe gave the ``mop_a`` outputs +34.1 ps at worst (``mop_a[6]``), the ``mop_b`` outputs more, and ``mdr_ready`` +34.9 ps. Global route ended with no overflow after extra iterations; its repair started at -76.6 ps (the enable of the gate ``u_vec.g_entry[0].g_operand[1].u_data_gate``) and ended at +0.7 ps (``u_stage_a.rd_half_q/D``), with 243 hold buffers. Detailed route ended with 0 violations in 24 min 36 s (25.6 GB at its peak).

On sign-off's extraction of the routed database, the first pass found setup at -0.3 ps and hold at -18.6 ps (rel-1.3: -61.9 and -12.9 ps). It moved 18 leaf buffers of port registers up the tree (the latest 69.9 ps after the mean, ``u_iss.vq_entry[1][40]``), gave no gate a driver, resized 12 cells and inserted 355 hold buffers: 376 cells changed and 746 nets routed globally again. Its detailed route ended with 0 violations, and every signal and clock net of two pins or more had a wire (28.0 min for the pass, 27.9 GB).

On sign-off's extraction of the first pass's database, the second pass found hold at -5.0 ps, setup at +6.0 ps and 23 pins over the slew limit. It made 2 threshold-voltage swaps (``_35034_`` NAND2x1 and ``place11877`` BUFx6f, both to SLVT), 19 repeaters (nine scan_out ports within the margin and under the limit got none), split 18 clock leaves by 19 buffers (16 of them leaves of the collector slots' gated clocks with 43 or 44 loads, each cut into two groups of 26 to 30 um half-perimeter), and inserted 25 hold buffers; its own timing after the repair, with the new nets unrouted, was hold +5.5 ps and setup +31.5 ps. The detailed route made again from the guides ended with 0 violations, and every net had a wire (27.4 min, 28.0 GB).

First sign-off of rel-1.3c
--------------------------

``make views-commit`` wrote the views, which were committed in the clone, and ``make signoff SIGNOFF_FLAGS=--record`` printed ``SIGNOFF FAIL apricot (not signed off): 27 passed; failed: slack, clocks``, with the own checks 6 of 6. The three misses all come from the second pass's leaf splits:

- ``output_setup/func/SS``: -41.1 ps, ``u_vec.vec_head`` to ``vop_src1[125]``, 23 of 1,341 endpoints. The leaf ``clknet_leaf_15_gclk_regs`` clocks ``u_vec.vec_head`` and both ``rd_half_q``, which ``flow/select_place.tcl`` had moved apart, and its buffer stood between them; ``vec_head``'s pin was at 55.6 ps at SS (50.1 ps at TT, under the limit), over the pass's threshold of 55 ps, so the leaf was split. The pass's hold repair then ran with the split nets unrouted and put an HB4xp67 (135.8 ps) on the output path of ``vop_src1[125]``, which had not missed hold before the pass.
- ``slew/func/TT`` and ``slew/shift/TT``: 61.3 ps at ``u_vec.data_q[170]/CLK``, 8 of 6,858 pins over 60 ps. Before the pass, the collector leaves of 42 to 44 loads, which run along the four rows of their slot, had pins at up to 66.0 ps at TT (68.6 ps at SS). Split in two, each new group was driven by a BUFx24 beside the leaf buffer, so ``eco2_clock_split_5`` at (144.2, 150.9) um still drove 22 loads from x = 150.0 to 179.5 um.
- ``port_skew/func/SS/clk``: 59.95 ps against 58.8, ``u_vec.data_q[382]/CLK`` before the mean, 13 of 3,361 port registers over. The collector leaves clock their registers 20 to 62 ps before the mean at SS; a leaf that lost half its loads to a split got faster, and ``data_q[382]`` moved from 57.3 to 60.2 ps before the mean (probe on both databases with sign-off's SS extraction).

Power on that database (``make check-idle-power`` within the own checks, as the baseline was measured): sustained 14.555 mW of standard cells (sequential 3.918, combinational 6.543, clock network 4.094, leakage 0.048), 41.6% below 24.941 mW; idle 1.711 mW, 11.8%.

Commit d697117 changes the split: every group of a split leaf gets a BUFx24 at its centre, driven from the leaf net, so the leaf buffer drives only those buffers, each register gets a short wire, and the early collector leaves move one buffer later; and the threshold is 58 ps at SS, which leaves the ``vec_head`` leaf alone and takes in every collector leaf with a pin over 60 ps at TT (the collector pins were 4% slower at SS). The clone took the commit, and ``make views-commit`` made the second pass again from the first pass's database.

Second sign-off of rel-1.3c
---------------------------

The second pass of d697117, on the same first-pass database and sign-off extraction, split the 15 collector leaves with a pin over 58 ps at SS into 30 groups of 21 or 22 loads (25.4 to 29.8 um half-perimeter), each with a BUFx24 at its centre driven from the leaf net, made the same 2 threshold-voltage swaps and 19 repeaters, and inserted 25 hold buffers; its own timing after the repair, with the new nets unrouted, was hold +7.6 ps and setup +14.3 ps, and its detailed route ended with 0 violations with every net wired. ``make views-commit`` wrote the views, which were committed in the clone (222a06d), and ``make signoff SIGNOFF_FLAGS=--record`` printed ``SIGNOFF FAIL apricot (not signed off): 27 passed; failed: slack, clocks``, with the own checks 6 of 6:

- ``clocks``: the clock slew check now passes at every corner in both modes; ``port_skew/func/SS/clk`` fails at 59.95 ps against 58.8, ``u_vec.data_q[806]/CLK`` at 495.6 ps against a mean of 555.5 ps, 3 of 3,361 port registers over. These are collector registers on leaves that were not split (pins under 58 ps at SS), which the tree clocks early; neither pass moves an early leaf.
- ``slack``: ``output_setup/func/SS`` -1.7 ps, ``u_stage_a.rd_half_q`` to ``mop_a[6]``, 1 of 1,341 endpoints. The half select now stands at the centre of its selects, but its fan-out still passes five buffers (``place11877`` to ``wire16527``, 189 ps) before the select of bit 6; the output buffer is a BUFx2 beside the pin. Hold passes (+1.0 ps worst).
- Everything else passes: equivalence, gate-level simulation, bench, coverage, LVS, DRC (sampled windows), IR, electrical, routing, ``rebuilt`` (6 of 6, the committed views equal the build's).

The layout of that database is ``doc/images/rel-1.3c_routed.png``, drawn by ``scripts/gds_picture.py`` (the command of ``make picture-routed``) from the second pass's GDS; the dense column along the east edge is the head rows and their selects.

Power on that database (``make check-idle-power``): sustained 14.531 mW of standard cells (sequential 3.918, combinational 6.526, clock network 4.087, leakage 0.048), 41.7% below the baseline's 24.941 mW; idle 1.709 mW, 11.8% (limit 15%). SLVT 4.0% of 36,475 cells, cell area 5,616.7 um2.

What was run and what was not
-----------------------------

- rel-1.3c began from a clean checkout of 03f0c99 with an empty build folder; every stage through the first pass was built there once. The second pass, the views and sign-off ran twice in that folder, the second time after the clone took d697117 (a change to the second pass alone), so the signed-off candidate was not built in one run from an empty folder.
- The commits of the views in the clone (ce281cd, 222a06d) stay in the clone: release 1.3 is not made, and the project's views and ``runs/signoff.csv`` stay release 1.2's.
- ``make handoff-figures`` and ``make power-breakdown`` were not run on rel-1.3c.

What is open
------------

- Release 1.3 is not made: rel-1.3c misses sign-off by 1.7 ps of output setup on ``mop_a[6]`` and by 1.15 ps of port skew on three collector registers. The next changes, neither written: the second pass moves a port register's leaf that is more than a limit before the mean one buffer later (the split of d697117 does this for the leaves it splits), and its setup step sizes the half select's fan-out or swaps it to SLVT with the margin of sign-off's miss. Then both passes and sign-off, from a clean checkout with an empty build folder.
- The synthesis is now the same from any checkout and build folder (077025b); the later stages were not tried at two paths.
- Two detailed routes side by side need about 53 GB, more than the machine's 47 GB: one second pass was killed for memory (``runs/power-05.rst``). Runs of detailed routing or a repair pass go one at a time.
