Delay cells for hold repair, to global route
============================================

The platform bars every cell with ``xp`` in its name (``DONT_USE_CELLS``), and the delay cells HB1xp67 to HB4xp67 with them, so hold repair can only string BUFx2 cells. In route-03 it used 5,965 of them, 3,133 on input paths at about three a bit (hold-buffers). This run frees the four delay cells and keeps every other ``xp`` cell barred. It ran from a clean clone of commit c34a8ec (branch ``exp/hold-delay-cells``, one change to the ``Makefile`` over commit 4276a17) through global routing with repair, on four threads, beside route-04. The change alters the cell list, so every stage ran again, synthesis included.

.. list-table::
   :header-rows: 1

   * - at global route, SS and FF, estimated wires
     - route-04 (BUFx2 only)
     - hold-01 (delay cells freed)
   * - hold buffers inserted at the tree and at global route
     - 4,348 and 641
     - 1,926 and 292
   * - hold cells in the database
     - 4,989 BUFx2, 363.7 um2
     - 2,850 HB4xp67, 23 BUFx2, 2 HB1xp67, 292.7 um2
   * - standard cells
     - 46,076
     - 44,135
   * - setup after repair
     - +11.5 ps (1 endpoint repaired)
     - +1.7 ps (7 endpoints repaired)
   * - overflow
     - 0 after 14 extra iterations
     - 0 after 10 extra iterations

The delay cells cut the hold cells by 42% and their area by 20%, and the design by 1,941 cells, with the same tree and margins. The run stopped at global route, so nothing of it was detailed-routed or signed off, and the change is not in the closing run. What the inputs need is unchanged. It comes from the flow's 20 ps guard, the 8 ps hold uncertainty, the 10 ps repair margin and the 5% derate on the part of the tree that the budget's reference register and the capturing register do not share (hold-buffers).

What went unchecked: the classes of the hold cells were not counted for this run, and neither the delay cells' slew nor their effect on the drop at the inputs was examined beyond the repair's own checks.
