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

What it did (``make eco2`` in a clean checkout of commit 3f86397 beside the project's checkout, fourteen threads; the stages up to the first pass kept, their inputs unchanged)::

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
