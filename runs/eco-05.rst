Second repair pass on eco-04d (eco-05)
======================================

eco-04d (``runs/eco-04.rst``) left two misses at sign-off: ``vop_src0[3]`` and ``vop_src0[10]`` 2.8 and 0.3 ps short at SS, and the two far loads of net9801 at 533 ps against the 320 ps slew limit. Both came from the first repair pass judging its new and resized cells' nets without wires (EST-0027): the slew buffer ``load_slew17115`` on the select net of the ``vop_src`` outputs looked fast, and the larger driver of net9801 (``place9802``, BUFx2 to BUFx3) looked like a repair.

eco-05 adds a second pass, ``flow/eco2.tcl`` (``make eco2``, flow variant ``eco2``), which starts from the first pass's routed database and reads the parasitics that sign-off extracts from it (``signoff run -D variant=eco --only parasitics``), so that every net it judges has the wires it was routed with.

Scratch sessions before the run
-------------------------------

Sessions by hand with sign-off's SS Liberty and eco-04d's SS parasitics (not committed) settled how the pass may judge its changes:

- A parasitics file read after a placement estimate replaces it (worst setup -2.8 ps before the estimate, -2.4 ps with it, -2.8 ps read again), and ``est::estimate_parasitic_net`` on one net replaces only that net's parasitics.
- The placement estimate of net9801 is 16.65 fF of wire; sign-off's extraction has 49.51 fF. The net runs from ``place9802`` in the channel of bank 2 (x 125.5 um) to loads in the channels of bank 1 (x 74.8 um) and bank 0 (x 29.5 um), across four macros, and detailed routing gave it 291.7 um of wire (M5 92.6 um, M6 61.6 um, M7 45.0 um, the rest on M2 to M4) for a span of 96 um. A placement estimate of new nets is therefore no guide across the macro row.
- With the estimator told that the parasitics come from the detailed route (``est::set_parasitics_src detailed_routing``, which needs incremental global routing to be started first, or the resizer crashes in ``GlobalRouter::addDirtyNet``), ``repair_timing`` limited to threshold-voltage swaps kept the extracted parasitics of the swapped cells' nets: its worst setup after the repair, +24.4 ps, matched +24.6 ps with the parasitics read again on the repaired database (the 0.2 ps is the reference register of a two-corner session).

The pass
--------

- setup: ``repair_timing -setup`` with a 10.1 ps margin, limited to threshold-voltage swaps (``-match_cell_footprint`` and every other move skipped); the script stops if any change is not a swap. A swapped cell keeps its site and pins.
- slew: each net with a pin over the limit gets one repeater (BUFx4f, RVT) at the load nearest the middle between its driver and its farthest load, driving the loads beyond it. No estimate of the new wires is trusted; with three times the placement estimate's resistance and capacitance on every layer, the worst pin of the two new nets had 244 ps (at the repeater's input).
- hold: ``repair_timing -hold`` with a 5.1 ps margin; new hold buffers' nets are wireless, which understates their delay.
- placement and routing as in eco-04d (``flow/eco_route.tcl``): only new cells move, with a site of padding; the changed cells' nets are routed globally again, every wire is removed and detailed routing starts from the guides.

eco-05a (commit 3f86397, fourteen threads)
-------------------------------------------

``make eco2`` in a clean checkout beside the project's checkout, the stages up to the first pass kept (their inputs unchanged)::

    eco2: before, hold 5.8 ps, setup -3.0 ps, 2 pins over the slew limit
    eco: setup margin 10.1 ps, hold margin 5.1 ps
    [INFO RSZ-0051] Resized 11 instances: 0 up, 0 up match, 0 down, 11 VT
    eco2: 11 threshold-voltage swaps
    eco2: net9801 spans 96.0 um; repeater eco2_repeater_0 at 74.763 53.577 drives 2 of 2 loads
    [INFO RSZ-0033] No hold violations found.
    eco2: after the repair (the new nets without wires), hold 5.8 ps, setup 24.4 ps, 0 pins over the slew limit
    eco: 1 new or resized cells to place
    eco: 12 cells changed, 19 nets routed globally again
    eco: wires of 47469 nets removed, detailed routing from the guides

The eleven swaps are the cells of the ``vop_src`` select path from ``u_vec.head_sel_q[0]``: the select buffers ``place10189``, ``place10170``, ``wire15970``, ``place10163`` and ``load_slew17115``, the output logic ``_44232_`` and ``_44233_``, and four output buffers (``output1401``, which drives ``vop_src0[3]``, ``output1412``, ``output1234`` and ``output1223``); all eleven go to SLVT.

Detailed routing took 64 minutes on fourteen threads (28.5 GB at its peak) and converged with 23,007, 5,128, 4,224, 299, 18, 2, 1, 1 and 0 violations after its nine iterations. The final report and the GDS followed without error.

``signoff run signoff/apricot.toml -D variant=eco2 --only slack,electrical,clocks`` on the result::

    OPEN  electrical   11 of 13 items passed, 229 s
            fail slew/func/SS: 1 pins over; worst _53027_/A 0.3216 ns (at most 0.32) [open: ...]
            fail slew/shift/SS: 1 pins over; worst _53027_/A 0.3216 ns (at most 0.32) [open: ...]
    FAIL  slack        36 of 37 items passed, 230 s
            fail pending/*: nothing fails under the pending row apricot:slack: remove the row
    PASS  clocks       16 of 16 items passed, 861 s
    figures: period_ns=1.176 setup_slack_ns=0.02093 hold_slack_ns=0.005831

Setup is met with +20.9 ps at SS and hold with +5.8 ps at FF; net9801's loads are under the limit. One pin is over: ``_53027_/A`` on net9584 at 321.6 ps, a net of the same kind as net9801 (``place9585`` in the channel of bank 0 at x 35 um, its far load in the channel of bank 2 at x 136 um), which eco-04d had at 318.9 ps. Between eco-04d and eco-05a the slews of the pins above 288 ps moved by up to 13 ps either way (``_54930_/A2`` 301.1 to 288.4 ps, ``_50979_/B2`` from below 288 ps to 297.8 ps), since the whole detailed route was made again. A session by hand on eco-04d's parasitics found 8 nets with a pin above 288 ps (90% of the limit), each with 414 ps or more of setup slack through its driver, so a repeater costs them no timing.

eco-05b (commit 3cfa65b, fourteen threads)
------------------------------------------

The slew repair takes every net with a pin within 10% of the limit (``ECO2_SLEW_MARGIN``), the margin of the first pass's ``repair_design``.

``make eco2`` in the same clean checkout, the first pass kept::

    eco2: before, hold 5.8 ps, setup -3.0 ps, 2 pins over the slew limit
    eco: setup margin 10.1 ps, hold margin 5.1 ps
    eco2: 11 threshold-voltage swaps
    eco2: slew limit 320.0 ps, repeaters on nets with a pin over 288.0 ps
    eco2: net10574 spans 117.0 um; repeater eco2_repeater_0 at 107.175 72.621 drives 8 of 8 loads
    eco2: net10134 spans 109.1 um; repeater eco2_repeater_1 at 77.625 72.477 drives 2 of 3 loads
    eco2: net9801 spans 96.0 um; repeater eco2_repeater_2 at 74.763 53.577 drives 2 of 2 loads
    eco2: net9490 spans 83.2 um; repeater eco2_repeater_3 at 105.069 75.474 drives 2 of 3 loads
    eco2: net9584 spans 106.7 um; repeater eco2_repeater_4 at 85.788 52.781 drives 1 of 2 loads
    eco2: net9366 spans 110.1 um; repeater eco2_repeater_5 at 80.901 51.573 drives 1 of 3 loads
    eco2: net9381 spans 103.6 um; repeater eco2_repeater_6 at 81.522 49.136 drives 1 of 2 loads
    eco2: net10532 spans 95.7 um; repeater eco2_repeater_7 at 104.085 89.523 drives 5 of 8 loads
    eco2: 8 repeaters
    eco2: after the repair (the new nets without wires, slew against the limit less the margin), hold 5.8 ps, setup 24.4 ps, 0 pins over the slew limit
    eco: 8 new or resized cells to place
    eco: 19 cells changed, 33 nets routed globally again

The same eleven swaps as in eco-05a. All eight nets cross the macro row between two banks' channels. Two repeaters were asked for over a macro (x 107 and 105 um, where the macros of banks 1 and 2 abut); the legalizer moved the eight by 32.3 um in all, at most 16.2 um. Detailed routing took 57 minutes on fourteen threads (28.5 GB at its peak): 22,613, 5,058, 4,151, 320, 10 and 0 violations after its six iterations.

``signoff run signoff/apricot.toml -D variant=eco2 --only slack,electrical,clocks`` on the result::

    FAIL  electrical   13 of 14 items passed, 150 s
            fail pending/*: nothing fails under the pending row apricot:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 150 s
            fail pending/*: nothing fails under the pending row apricot:slack: remove the row
    PASS  clocks       16 of 16 items passed, 586 s
    figures: period_ns=1.176 setup_slack_ns=0.024234 hold_slack_ns=0.005112

Every slack and electrical item passed, and both pending rows were removed (commit 411fdd1, with the views built again from eco-05b by ``make views`` and copied into ``views/``).

Sign-off of eco-05b
-------------------

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=14`` in the same clean checkout at commit 411fdd1: every stage and both repair passes kept (their inputs unchanged), the views built again and compared with the committed ones. It printed::

    SIGNOFF PASS apricot: 29 passed; not applicable: frozen, antenna, levels, faults, record
    own checks: 5 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - class
     - eco-04d (sign-off)
     - eco-05b (sign-off)
   * - setup, SS
     - -2.8 ps, 2 output endpoints (``vop_src0[3]``, ``vop_src0[10]``)
     - +24.2 ps (``mdr_ready``); +151.0 ps at TT, +211.9 ps at FF
   * - hold
     - +5.8 ps at FF
     - +5.1 ps at FF, +13.8 ps at TT, +27.0 ps at SS
   * - slew over 320 ps
     - 2 pins (net9801), 533 ps at SS
     - none
   * - port skew (limit 58.8 ps)
     - 37.2 ps
     - 37.9 ps
   * - placed cells, cell area
     - 46,102, 6,452.7 um2
     - 46,110, 6,453.6 um2
   * - static IR drop
     - 1.42% (9.9 mV)
     - 1.42% (9.9 mV)

The project's own checks on the same database: floorplan and scan check passed, SLVT 4.8% of 46,110 cells (limit 35%), idle standard-cell power 8.6% of sustained (2.153 mW against 24.941 mW, limit 15%), all 12 chains shift (618 to 619 ``clk`` registers, 51 ``ring_clk``), no control output unknown after reset. ``make handoff-figures`` on the same build: loop setup at least +303.0 ps at SS, hold at least +12.6 ps at FF, gate enable +551.5 ps and +276.3 ps, no forbidden port path (``runs/eco-05b-handoff.txt``). ``runs/signoff.csv`` holds the run's figures.

``signoff run signoff/apricot.toml --release`` on the same build then printed::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS apricot: 30 passed; not applicable: frozen, antenna, levels, faults

The same ``--release`` run on the same build at commit 1a4f657, which holds the records of the runs above, printed ``SIGNOFF PASS apricot: 30 passed; not applicable: frozen, antenna, levels, faults`` again. ``.ci/run`` on a fresh clone of 1a4f657 with an empty HOME ended with ``4 passed, 0 failed``. Release 1.1 is this build.

Unchecked
---------

- The scratch sessions (parasitics after an estimate, the swapped nets' parasitics, net9801's wire, the slews of the repeaters' nets with three times the estimate, the nets above 288 ps) were run by hand and are not part of the repository.
- During the pass the repeaters' and hold buffers' new nets have no wires; only sign-off's extraction of the routed result judged them.
- The 10% slew margin rests on one pair of routes (eco-04d and eco-05a), between which pins moved by up to 13 ps.
- ``flow/eco.tcl`` still holds its own copies of the steps now in ``flow/eco_route.tcl`` and ``flow/eco_reference.tcl``; changing it redoes the first pass, so it takes the shared files when it next has to change.
- DRC covers the deck's sample of the die's windows, and LVS traces metal to the cell pins without extracting devices, as in every earlier sign-off.
