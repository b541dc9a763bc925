Rebuilds of eco-05b from an empty build folder (release 1.2)
=============================================================

Release 1.2 keeps the layout of release 1.1 and is rebuilt by ``make signoff`` alone from a clean checkout with an empty build folder, on the thread count of ``flow/threads.mk``. This record holds two such rebuilds on a machine of 15 cores and 48 GB: the release run, of commit 7a9b8cb, and a first run, of commit 96881f2, whose sign-off still read the old SDC copies.

The release run
---------------

A clone of commit 7a9b8cb beside the project's checkout, with its build folder linked to a new, empty folder, ran ``make signoff SIGNOFF_FLAGS=--record`` with no other argument, so every stage ran on 14 threads. The two repair passes made the same changes as in eco-05b and in the first run (29 cells in the first, 11 threshold-voltage swaps and 8 repeaters in the second). The sign-off run and the project's own checks printed::

    SIGNOFF PASS apricot: 29 passed; not applicable: frozen, antenna, levels, faults, record
    own checks: 6 passed, 0 failed

The ``record`` check had nothing to compare because the run wrote the figures, and the 22 figures it wrote to ``runs/signoff.csv`` equal those of release 1.1 to the last digit, so the file is unchanged. The own checks found SLVT at 4.8% of 46,110 cells, idle power at 8.6% of sustained, every chain shifting, no control output unknown after reset, the floorplan and scan rules met, and both hand-off SDC files read alone on the final netlist::

    pass: build/views/func.sdc read alone, without a warning or an unknown object
    pass: check_setup clean: every port has its delay, every register its clock
    pass: no unconstrained endpoint apart from those below a clock gate held open by SE
    pass: build/views/func.sdc holds the 6003 commands of the sign-off form, as write_sdc writes both
    pass: build/views/shift.sdc read alone, without a warning or an unknown object
    pass: build/views/shift.sdc holds the 6003 commands of the sign-off form, as write_sdc writes both

``rebuilt`` passed (6 of 6 items), so the committed LEF, Liberty and SDC views equal those that the run wrote. ``make test-check-views-sdc`` on the same build failed the check on both bad inputs, as it must::

    FAIL: /work/rel-1.2b/constraints/func.sdc read alone, without a warning or an unknown object
      ERROR Error: func.sdc, 44 the constraints read /opt/signoff/sdc.tcl, which lies outside them
    FAIL: .../eco2_views/sdc/no_ring_clock.sdc read alone, without a warning or an unknown object
    check-views-sdc failed on both bad inputs, as it must

``signoff run signoff/apricot.toml --release`` on the same build (``-D variant=eco2``, 8 jobs, 23 minutes beside the own checks) printed "SIGNOFF PASS apricot: 30 passed; not applicable: frozen, antenna, levels, faults", its ``record`` check finding the run's figures within 2% of ``runs/signoff.csv`` (24 of 24 items).

Wall time and peak memory by step (``make build-times``). A layout experiment on 4 threads (power-02) ran beside the rebuild for most of its time, so the times are upper bounds for an otherwise idle machine:

.. list-table::
   :header-rows: 1

   * - make step
     - wall time (min)
     - peak memory (GB)
   * - synth, floorplan, global_place, place, cts
     - 1.4, 1.6, 6.6, 2.1, 2.8
     - 1.5 at most
   * - route (global route 29.2, detailed route 64.9)
     - 94.5
     - 25.9
   * - final
     - 5.5
     - 2.4
   * - eco: extraction, repair and routing, final
     - 3.1, 64.2, 5.2
     - 27.6
   * - eco2: extraction, repair and routing, final
     - 3.6, 65.3, 5.4
     - 27.7
   * - views at SS, TT and FF
     - 1.2, 1.0, 0.9
     - 1.2
   * - sign-off run, own checks
     - 14.5, 9.1
     - 7.5
   * - all steps
     - 288.1 (264.5 to the views)
     - 27.7

The first rebuild
-----------------

A clone of commit 96881f2 beside the project's checkout, with its build folder linked to an empty folder, ran ``make signoff SIGNOFF_FLAGS=--record`` on a machine of 15 cores and 48 GB. Every stage was built. The first repair pass made the same 29 changes as eco-04d, and the second the same 11 threshold-voltage swaps and 8 repeaters as eco-05b::

    eco: before, hold -2.3 ps, setup -16.0 ps
    eco: 29 new or resized cells
    eco: wires of 47430 nets removed, detailed routing from the guides
    eco2: before, hold 5.8 ps, setup -3.0 ps, 2 pins over the slew limit
    [INFO RSZ-0051] Resized 11 instances: 0 up, 0 up match, 0 down, 11 VT
    eco2: 8 repeaters
    eco2: after the repair (the new nets without wires, slew against the limit less the margin), hold 5.8 ps, setup 24.4 ps, 0 pins over the slew limit

The LEF and the three Liberty views that ``make views`` wrote equal those of release 1.1 byte for byte. The SDC of both modes came out in the new resolved form, with the port delays of ``clk`` against ``u_vec.data_q[1120]/CLK`` (415.1, 312.9 and 255.2 ps against a mean of 414.9, 312.8 and 255.3 ps at SS, TT and FF) and those of ``ring_clk`` against ``u_ring.ring_out_data[4]/CLK``. Each was read alone on the final netlist::

    pass: views/func.sdc read alone, without a warning or an unknown object
    pass: check_setup clean: every port has its delay, every register its clock
    pass: no unconstrained endpoint apart from those below a clock gate held open by SE
    note: 0 endpoints below a clock gate with SE held at 1 are untimed in this session (sign-off times them)
    pass: views/shift.sdc read alone, without a warning or an unknown object
    pass: no unconstrained endpoint apart from those below a clock gate held open by SE
    note: 13065 endpoints below a clock gate with SE held at 1 are untimed in this session (sign-off times them)
    pass: views/func.sdc holds the 6003 commands of the sign-off form, as write_sdc writes both
    pass: views/shift.sdc holds the 6003 commands of the sign-off form, as write_sdc writes both

The sign-off run that followed read the checkout's ``views/func.sdc`` and ``views/shift.sdc``, which were still release 1.1's copies of ``constraints/``, and its ``rebuilt`` check failed on those two files (4 of 6 items passed). Every other check passed::

    FAIL  rebuilt      4 of 6 items passed, 5 s
    PASS  slack        36 of 36 items passed, 256 s
    PASS  ir           2 of 2 items passed, 700 s
    PASS  drc          3 of 3 items passed, 1038 s
    SIGNOFF FAIL apricot (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The 22 figures it wrote to ``runs/signoff.csv`` equal release 1.1's to the last digit, so the file is unchanged. Commit cd9a822 holds the renewed SDC files. The own checks of this build had not ended when the session closed and are not recorded.

Wall time and peak memory by step (``make build-times``):

.. list-table::
   :header-rows: 1

   * - make step
     - wall time (min)
     - peak memory (GB)
   * - synth, floorplan, global_place, place, cts
     - 1.6, 1.8, 7.4, 2.3, 3.0
     - 1.5 at most
   * - route (global route 30.6, detailed route 68.8)
     - 100.0
     - 26.4
   * - final
     - 6.7
     - 2.4
   * - eco: extraction, repair and routing, final
     - 4.4, 72.8, 5.4
     - 27.4
   * - eco2: extraction, repair and routing, final
     - 3.4, 65.1, 5.1
     - 27.9
   * - views at SS, TT and FF
     - 1.5, 1.1, 1.4
     - 1.2
   * - all steps to the views
     - 283.0
     - 27.9
