Repair of route-03 on the routed database
=========================================

``make signoff`` was started in a second clean clone (commit 4a5cedf), whose build folder was a copy of route-03's. Every stage to GDS was kept, since the content of its inputs had not changed, and ``make eco`` ran on route-03's database with the parasitics that the sign-off command extracted from it, on eight threads. It stopped before the final stage, so no sign-off ran on its result and no database of it is kept.

In the flow's view with sign-off's parasitics, route-03 had hold at -3.0 ps and setup at -42.1 ps. The script found 3,357 port registers on ``clk`` with a mean clock arrival of 451.5 ps, and moved up the tree the four leaf buffers of ``u_wb.mdr_pend_data``, whose registers arrived 91 to 95 ps after the mean::

    eco: clkbuf_leaf_335_gclk (94.7 ps late at u_wb.mdr_pend_data\[246\]) from clknet_5_5_0_gclk to clknet_3_1_0_gclk

Repair then buffered 53 nets for slew (23 buffers), brought setup to +3.4 ps by resizing 103 cells, and put 390 hold buffers on 89 endpoints. The wires of 3,274 nets of the 869 changed cells and their neighbours were removed.

Detailed routing stopped after ten minutes on a pin next to a new cell, as in eco-01. The script removed the wires of that pin's net (``net10764``, a branch of the scan enable to 38 flops) and routed again::

    [ERROR DRT-1231] Pin u_stage_b.row_q\[1149\]/SE does not have access point
    eco: round 1, u_stage_b.row_q\[1149\]/SE without access point, its net routed again

The second round went from 15,721 violations to 3,763 in five iterations and then stayed there for the remaining 59, each of which took under a second. Round 1 had already counted 3,763 violations at 30% of its first iteration, before it routed anything, so they lie between new or moved cells and the wires of nets that were kept, which the router does not take up again. Most are shorts and end-of-line keep-outs on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0    639     29    692      2    247      1    159      0     95      0     17
    eolKeepOut           0    729      0    343      0    228      0     96      0     40      0      3

The script then stopped because the marker file's path reached the router unexpanded (ODB-0269), a fault of the script that is now fixed.

Two changes follow for the next attempt. The wires of every net that crosses a changed cell, not only those of its neighbours, must be removed before routing, or the markers of a first routing round must name the nets to remove for a second. The other way, removing every wire and keeping the global routes, takes a full detailed routing (107 minutes here). Until a repair routes clean, ``make signoff`` signs off the routed database itself (``SIGNOFF_VARIANT=base``).
