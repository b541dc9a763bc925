Repair of route-04 against sign-off's view
==========================================

Four attempts at the repair on route-04's routed database, all with ``flow/eco.tcl`` started by ``make eco`` in a clean checkout beside the project's checkout (the stages up to the GDS kept from route-04, the parasitics extracted again by ``signoff run ... --only parasitics``). Each attempt changed one thing that the one before showed to be wrong. None has produced a signed-off database yet. The fourth, which makes the whole detailed route again, closed ``mdr_ready``, the hold misses and 34 of the 36 slew pins, and left two outputs 2.8 ps short and two pins over the slew limit.

What sign-off named on route-04 (``runs/route-04.rst``): ``mdr_ready`` -16.1 ps at SS (3 output endpoints, -24.4 ps in all), hold -2.3 ps at FF on four scan inputs of ``u_arb`` (-4.3 ps in all), and 36 pins over the 320 ps slew limit at SS.

eco-04a (commit a6cab53, eight threads)
---------------------------------------

The repair read the sign-off form of ``constraints/func.sdc`` (``SIGNOFF_MODE``, so no 20 ps input hold guard) with ``scan_en`` freed, so that the shift paths' hold is timed as in the ``shift`` mode, and ``scan_en``'s own paths set false, as neither sign-off mode times them. eco-03 had repaired to the flow's guard and buffered 197 hold endpoints; this one saw the same four hold misses as sign-off::

    eco: before, hold -2.3 ps, setup -11.6 ps
    [INFO RSZ-0034] Found 23 slew violations.
    [INFO RSZ-0038] Inserted 18 buffers in 23 nets.
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0046] Found 6 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    eco: 26 cells changed, 638 nets to route again

Setup read -11.6 ps where sign-off reads -16.1 ps. The port budgets refer to the register nearest the mean clock arrival (``at_mean_arrival``), and the script read the constraints before the parasitics, so that register was chosen on unextracted clock nets and lay 4.5 ps after the mean. A scratch STA session with sign-off's SS Liberty and parasitics (not committed) gave -16.1 ps and -24.4 ps on route-04, as sign-off does, and on the repaired placement (new nets without wires) still -5.8 ps at ``vop_src2[36]``. The run was stopped in detailed routing, which had stopped once on a pin without access point (below).

eco-04b (commit 36532b4, eight threads)
---------------------------------------

The parasitics are read before the constraints, and the margins grow by the distance of this two-corner session's reference register from each corner's mean::

    eco: before, hold -2.3 ps, setup -16.0 ps
    eco: clk reference register +0.1 ps from the slow mean, -0.1 ps from the fast mean
    eco: setup margin 5.1 ps, hold margin 3.1 ps

The repair was the same 26 cells. An estimate from placement for the new nets stopped the repair (EST-0104 under incremental global routing), so the new nets have no parasitics during the repair; the scratch session, meant to give placement estimates for the 52 nets of changed cells and sign-off's parasitics for the rest, gave +41.9 ps worst setup at SS and no slew miss before routing. That figure is withdrawn: it gave ``mdr_ready`` +47.7 ps, where the repair itself, with the new nets wireless, gave +23.9 ps, so its filtered parasitics file did not annotate as meant (in eco-05 a parasitics file read after an estimate did replace it; the cause in this session was not traced).

Detailed routing among the kept wires then stopped three times on a pin without access point (DRT-1231), each time on a pin that no changed cell stands near:

.. list-table::
   :header-rows: 1

   * - round
     - stopped at
     - pin
     - violations before it stopped
   * - 1
     - 60 to 70% of the first iteration
     - ``u_vec.data_q[591]/SE`` (nearest changed cell 24 um away)
     - 2,652
   * - 2 (``scan_en`` routed again, 6,858 pins)
     - the third iteration
     - ``u_stage_a.row_q[330]/D``
     - 7,738 after the first iteration, 3,271 after the second
   * - 3
     - 90% of the second iteration
     - ``u_stage_a.row_q[1122]/SI``
     - 8,279 after the first iteration, 3,667

A probe of route-04's routed database (not committed) found one preferred access point on M1 for ``u_vec.data_q[591]/SE``, so detailed routing had found one before any wire existed. The router runs its pin access again at the start of every call, here with every kept wire in place, and the pins that it leaves without an access point stop it as soon as their nets are ripped up. The run was stopped in its third round.

eco-04c (commit 0a34690, eight threads)
---------------------------------------

The first round kept the access points stored in the database (``detailed_route -no_pin_access``). The router crashed two minutes in, on an index into its pin access table, in ``drt::io::GuideProcessor::coverPins``. The 24 new cells have no stored access points, which is the likely cause; it was not traced further.

eco-04d (commit 703dc37, fourteen threads)
------------------------------------------

The same repair with margins of 10 ps for setup and 5 ps for hold, since the whole detailed route is made again: after global routing of the changed nets (``global_route -end_incremental``), every signal and clock wire is removed and detailed routing starts from the guides that the database keeps, with the pin access of a first detailed route::

    eco: setup margin 10.1 ps, hold margin 5.1 ps
    [INFO RSZ-0034] Found 23 slew violations.
    [INFO RSZ-0038] Inserted 18 buffers in 23 nets.
    [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
    [INFO RSZ-0032] Inserted 8 hold buffers.
    eco: 29 cells changed, 57 nets routed globally again
    eco: wires of 47430 nets removed, detailed routing from the guides

Detailed routing took 70 minutes on fourteen threads (28.1 GB at its peak) and converged as route-04's did: 22,938, 5,138, 4,494, 294, 5 and 0 violations after its six iterations. The final report and the GDS followed without error.

``signoff run signoff/apricot.toml -D variant=eco --only slack,electrical,clocks`` on the result gave the first figures, which the whole sign-off below repeated:

.. list-table::
   :header-rows: 1

   * - class
     - route-04 (sign-off)
     - eco-04d (sign-off)
   * - output setup, SS
     - -16.1 ps, 3 endpoints (``mdr_ready``)
     - -2.8 ps, 2 endpoints (``u_vec.head_sel_q[0]`` to ``vop_src0[3]``), 3.1 ps in all
   * - hold, FF
     - -2.3 ps, 4 scan inputs
     - met
   * - slew over 320 ps
     - 36 pins at SS, worst 560 ps
     - 2 pins (``_51106_/B2``, ``_51781_/B2`` on net9801) in every mode and corner, 533 ps at SS

The whole sign-off followed: ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 53e7fe7 beside the project's checkout, on fourteen threads, every stage up to the repair kept (their inputs unchanged), the views built again and compared with the committed ones. It printed::

    SIGNOFF OPEN apricot (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, levels, faults, record
    own checks: 5 passed, 0 failed

with hold +5.8 ps at FF, +13.9 ps at TT and +27.1 ps at SS, port skew 37.2 ps, static IR drop 1.42% (9.9 mV), 46,102 placed cells, 6,452.7 um2 of cell area, no DRC marker on the deck's windows, and the idle ratio at 8.6% (2.153 mW against 24.939 mW). ``rebuilt`` passed against the views committed from eco-04d, and ``runs/signoff.csv`` holds the run's figures.

``signoff run signoff/apricot.toml --release`` on the same build then printed::

    SIGNOFF FAIL apricot (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, levels, faults

since the release bars leave nothing open; its ``record`` check found the run's figures within 2% of ``runs/signoff.csv``.

``mdr_ready`` and the four hold misses are closed; 35 of the 36 slack items pass. Two misses remain, and each comes from the repair's view of its own new nets, which have no parasitics during the repair (EST-0027). The slew buffers on the select net of the ``vop_src`` outputs made those outputs look tens of picoseconds better than they are once routed, so the setup repair left ``vop_src0[3]`` alone; and net9801 was counted among the 23 slew violations and its driver ``place9802`` was made larger (BUFx2 to BUFx3, the one resize of the slew repair), which the repair, seeing the resized cell's nets without wires, took as a repair; its two far loads kept their slew. Both want the repair to judge new nets with wires, from placement or from their global routes, before the next attempt.

Unchecked
---------

- eco-04d was signed off in full with two open classes; eco-04a to eco-04c were not signed off.
- The scratch STA session and the access-point probe were run by hand and are not part of the repository.
