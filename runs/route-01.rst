First routing trial
===================

The placement and clock tree of cts-01a (RTL of commit f2a6920, the SRAM clock pins on a tree net directly) were routed with the stock routing settings on six threads, while the next placement was built beside it.

Global routing started with overflow only in the channel of bank 2 and at its mouth (15 overflowed edges at the tenth congestion iteration, each one track over, at x = 110 to 147 um and y = 30 to 86 um). Fifteen extra iterations cleared it, and global routing took 13 minutes::

    [INFO GRT-0096] Final congestion report:
    Total          4503336       1203872           26.73%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 805710 um

Repair on global-route parasitics then buffered 427 nets for slew (846 buffers, 8 minutes) and found 971 hold misses, mostly from the write-back entries into the bank write-data registers (worst -58.9 ps at ``u_bank0.wdata_q[121]/D``). They took 1,666 more hold buffers and 22 minutes. The setup misses were the scan enable into the clock gate (-42.6 ps) and one issue-queue entry, both repaired.

Detailed routing was stopped in its first iteration, at 80% with 14,526 violations after 32 minutes and 18.5 GB. Two detailed routes on this machine would have needed about 40 GB, and the routing of the next design (route-02) had priority. No figure of this run goes past global routing.
