First design through routing and GDS
====================================

The RTL of commit 327281f was built from synthesis to GDS with the clock tree of cts-01c (flow scripts of 76afe0a) on eight threads, and the whole sign-off was run on the result.

Global routing again overflowed only in the channel of bank 2 and cleared after 18 extra iterations (19 minutes, 787,648 um of wire). Repair on global-route parasitics buffered 409 nets for slew (873 buffers) and fixed 30 setup endpoints (worst at ``mop_b[11]``, +0.1 ps after repair) and 707 hold endpoints (589 more hold buffers). Detailed routing took 102 minutes and 24.8 GB and converged::

    [INFO DRT-0199]   Number of violations = 22370.     (first iteration)
    [INFO DRT-0199]   Number of violations = 5016.
    [INFO DRT-0199]   Number of violations = 4353.
    [INFO DRT-0199]   Number of violations = 356.
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The sign-off command could not read the netlist that it writes from this database. A flop keeps its register's name (``u_bank0.row_q[0]``), and the inverter on its output drives the net of the same name, so both became one escaped identifier::

    ERROR: Cannot add cell `\u_bank0.row_q[0]' because a signal with the same name was already created

The checks that read the netlist (rtl, structure, crossings, equiv, gatesim, power and ir) stopped there. The final stage now renames such nets before the netlist is written (``flow/net_names.tcl``, 49 nets), and those checks were run again on the renamed database.

Setup passed at every corner in sign-off. Hold missed at the fast corner by up to 11.3 ps on 37 endpoints (worst ``vwb_data[0]`` to ``u_wb.vwb_pend_data[0]/D``), and at the typical corner by 1.5 ps on one (``vop_ready`` to ``u_sync.vop_fire_q/D``). The flow repairs hold with a 10 ps margin on global-route parasitics, and detailed routing took more than that from a few paths. A hold repair on the routed database with sign-off's parasitics followed (``flow/eco.tcl``, record eco-01).
