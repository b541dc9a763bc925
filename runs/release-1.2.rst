Rebuild of eco-05b from an empty build folder (release 1.2)
===========================================================

Release 1.2 keeps the layout of release 1.1 and must be rebuilt by ``make signoff`` alone from a clean checkout with an empty build folder, on the thread count of ``flow/threads.mk``. This record holds the first such rebuild, of commit 96881f2, which pins 14 threads and writes the hand-off SDC in resolved form.

The run
-------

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

What is open
------------

A clean checkout of a commit that holds the renewed SDC must still run ``make signoff`` from an empty build folder to SIGNOFF PASS, with ``--release`` on the same build, before release 1.2 is recorded. The run takes about five hours on this machine, so it did not fit after the first. ``runs/signoff.csv`` still holds the figures of release 1.1.
