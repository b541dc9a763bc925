Sustained power by class (power-01)
===================================

The block draws most of its standard-cell power at full load in its clock network and in the clock pins of its registers, while most of its registers hold their value. This record splits the sustained power by class and measures how often each register group of the RTL loads a new value. It is the first reading, on the clock-tree database of a rebuild of route-04 (the flow of commit 0b29c7c on 14 threads, ``4_cts.odb``) with wires estimated from placement. The same split on the signed-off database, with extracted parasitics, is still to be made.

Method
------

``make check-idle-power`` simulates the netlist of the database with the ``workload`` test, cuts the trace of its sustained window (1,522.9 to 3,931.4 ns, 2,048 cycles) and reports power at the typical corner. ``make power-breakdown`` then reads the same database, constraints and trace in one OpenROAD session and sorts every cell into a class by its name and its nets (``scripts/analysis/power_breakdown.py``). The classes must add up to ``report_power``'s standard-cell total within 0.1%, and the total must equal the check's sustained figure. A copy of the records without the hold buffers failed the first test (14.518 mW of internal power against 14.913 mW), as it must. A gate of the flat netlist takes the unit of the net it drives where synthesis kept a ``u_*`` name, and otherwise the unit of most of its loads.

``make register-activity`` simulates the RTL with the same test and, for every ``always_ff`` target, counts the cycles of the sustained window in which its load enable is true and in which its value changes (``scripts/analysis/register_activity.py``). It found 6,862 flop bits, against 6,858 flops in the synthesized netlist, where synthesis merged the five copies of the vector head select into one.

Breakdown
---------

.. list-table::
   :header-rows: 1

   * - class (4_cts, placement estimate)
     - cells
     - internal (mW)
     - switching (mW)
     - total (mW)
     - share
   * - registers
     - 6,858
     - 7.481
     - 0.399
     - 7.898
     - 33.0%
   * - clock network
     - 746
     - 4.682
     - 3.040
     - 7.727
     - 32.2%
   * - repeaters and slew buffers
     - 3,331
     - 0.627
     - 2.895
     - 3.527
     - 14.7%
   * - combinational logic
     - 27,513
     - 1.434
     - 1.553
     - 3.002
     - 12.5%
   * - port buffers
     - 1,729
     - 0.294
     - 0.741
     - 1.036
     - 4.3%
   * - hold buffers
     - 4,348
     - 0.394
     - 0.381
     - 0.775
     - 3.2%
   * - all standard cells (leakage 0.045 mW)
     - 44,525
     - 14.913
     - 9.008
     - 23.965
     -

::

    registers                                      6858    7.4811    0.3993    0.0178    7.8982  33.0%
      internal, clock pin                                  6.6653    0.0000    0.0000    6.6653  27.8%
    clock network                                   746    4.6823    3.0402    0.0041    7.7267  32.2%
      internal, leaf buffers                        351    3.4400    0.0000    0.0000    3.4400  14.4%
      switching into register clock pins                   0.0000    1.3953    0.0000    1.3953   5.8%
    repeaters and slew buffers                     3331    0.6269    2.8948    0.0054    3.5271  14.7%
      placeN                                       3041    0.5775    2.8096    0.0051    3.3922  14.2%
      in u_stage_a                                  389    0.1595    1.0275    0.0006    1.1875   5.0%
      in u_stage_b                                  307    0.1264    0.8935    0.0005    1.0204   4.3%
    check: the classes add up to report_power's standard-cell total within 0.1% (internal, switching, leakage and total): PASS
    check: 23.9654 mW against the idle-power check's sustained figure 23.9654 mW: PASS

The three largest classes and their causes:

1. Registers, 7.90 mW. Of this, 6.67 mW is internal power charged to the clock pin, and every one of the 6,858 registers is clocked in every cycle of the window, since the root gate stays open under load. 2,561 registers have a data input that toggles in under 5% of the cycles (1,060 in the two staging buffers, 1,022 in the four banks, 267 in the write-back buffers), and they cost 2.55 mW of internal power and 0.52 mW of clock-net switching.
2. Clock network, 7.73 mW. The 351 leaf buffers of the tree (BUFx24, each driving about 20 registers) take 3.44 mW of internal power, the other 101 tree buffers 0.95 mW and the 293 dummy loads 0.29 mW. Switching into register clock pins is 1.40 mW and into the wires 0.86 mW. The tree's leaves switch in every cycle because every register below them is clocked.
3. Repeaters and slew buffers, 3.53 mW. The 3,041 buffers of placement repair take 3.39 mW, mostly in switching, and 2.21 mW of them lie in the two staging buffers, whose rows and selects fan out 256 bits to every row of both halves.

The register activity on the RTL names the groups that hold their value while clocked:

.. list-table::
   :header-rows: 1

   * - register group
     - bits
     - load enable true
     - value changes
   * - ``u_stage_a``, ``u_stage_b``: ``row_q[h][2]`` (tail rows)
     - 1,024
     - 0.4 to 1.3%
     - 0.4 to 1.3%
   * - ``u_vec.data_q[0]`` to ``[5]``
     - 1,536
     - 12.5%
     - 12.5%
   * - ``u_bank0`` to ``u_bank3``: ``wdata_q``
     - 1,024
     - 13.9 to 18.2%
     - 7.1 to 8.3%
   * - ``u_wb.mdr_data_q``, ``u_wb.vwb_data_q``
     - 512
     - 6.25%, 25.0%
     - 6.25%, 25.0%
   * - ``u_stage_a``, ``u_stage_b``: ``row_q[h][1]``
     - 1,024
     - 53.2 to 58.3%
     - 21.0 to 36.2%
   * - ``u_stage_a``, ``u_stage_b``: ``row_q[h][0]`` (head rows)
     - 1,024
     - 48.3 to 49.6%
     - 48.3 to 49.6%

Groups whose enable is true in under 25% of the cycles hold 4,099 bits, and under 50%, 5,514 bits. About 1,881 of the 6,862 flop bits load a value in an average cycle.

What this does not cover
------------------------

- The database is the clock-tree stage, with wires estimated from placement, and carries the hold buffers of the tree stage (4,348), not those of the routed and repaired layout. The breakdown of the signed-off database with extracted parasitics is not made yet.
- OpenSTA gives no activity to the nets that the macros' read-data outputs drive, although the trace toggles them, and ignores ``set_power_activity`` on them. The 9,100 pins on those nets (8,192 logic inputs and 908 buffer pins) are counted without toggles. A scratch copy without the macros, on the same trace, drew 0.946 mW more combinational power and 0.088 mW less clock power, so the sustained figure of ``make check-idle-power``, on which the idle ratio and the baseline of 24.941 mW rest, is about 0.9 mW (4%) low. The idle ratio is then overstated, not understated.
- Activity comes from a zero-delay simulation in two states, so glitches are not counted, and the register activity comes from one test (``workload``, seed 1) on the RTL.
- The net of the ``clk`` port up to the root buffer has no driving cell in this session and is not counted, nor are the macros, which ``make check-idle-power`` also leaves out.
