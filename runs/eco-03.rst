Repair of route-04 on the routed database
=========================================

``flow/eco.tcl`` of commit a09bd49 ran on route-04's routed database with the parasitics of route-04's sign-off run, eight threads, margins of 3 ps for setup and hold. It differs from eco-02 in one point: every cell that the repair did not touch is locked around detailed placement, so that only new and resized cells move. The run was started by hand with the commands of ``make eco`` against route-04's build, not from a clean checkout.

The repair read the flow's view of the routed design (``6_final.sdc``), in which hold at the inputs is judged 20 ps tighter than sign-off judges it::

    eco: before, hold -12.9 ps, setup -25.8 ps
    [INFO RSZ-0034] Found 23 slew violations.
    [INFO RSZ-0038] Inserted 18 buffers in 23 nets.
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0046] Found 197 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 215 hold buffers.
    eco: 236 cells changed, 1460 nets to route again

Legalization moved only the 236 new and resized cells. The first routing round stopped on a pin without access point (``u_vec.data_q[591]/SE``), and the retry then destroyed the wires of that pin's net, which is ``scan_en`` with 6,858 pins across the whole die. The second round began with 8,508 violations after its first iteration, mostly shorts on M2 and M4::

    [INFO DRT-0199]   Number of violations = 8508.

The run had not finished when this record was written, and nothing of it was signed off. Two causes are plain from the log. The repair works to the flow's input guard and so buffered 197 hold endpoints, where sign-off misses only four, and the retry on a pin without access point reroutes the whole net of that pin, which for ``scan_en`` is a die-wide net. The next attempt should repair against the sign-off form of the constraints (``SIGNOFF_MODE``), so that only the misses that sign-off names are touched, and on a pin without access point should remove only the wires near that pin.

.. list-table::
   :header-rows: 1

   * - item
     - eco-02 (on route-03)
     - eco-03 (on route-04)
   * - cells changed
     - hundreds moved by legalization, 390 hold buffers
     - 236 (215 hold buffers, 18 slew buffers, 3 resized)
   * - nets routed again
     - changed cells and neighbours
     - 1,460, and ``scan_en`` after the retry
   * - router markers
     - 3,763 after 64 iterations
     - 8,508 after the first iteration of the second round
