Sustained power by class (power-01)
===================================

The block draws most of its standard-cell power at full load in its clock network and in the clock pins of its registers, while most of its registers hold their value. This record splits the sustained power by class and measures how often each register group of the RTL loads a new value. The split is made on the routed database of the release 1.2 rebuild (commit 96881f2 on 14 threads, ``base/6_final.odb`` with the flow's extraction), which is route-04's layout before the two repair passes. Those passes change 48 cells, and the database's sustained figure, 24.942 mW, is within 0.001 mW of eco-05b's. An earlier reading on the clock-tree database of a route-04 rebuild, with wires estimated from placement, gave 23.965 mW with the same order of classes.

Method
------

``make check-idle-power`` simulates the netlist of the database with the ``workload`` test, cuts the trace of its sustained window (1,522.9 to 3,931.4 ns, 2,048 cycles) and reports power at the typical corner. ``make power-breakdown`` then reads the same database, constraints and trace in one OpenROAD session and sorts every cell into a class by its name and its nets (``scripts/analysis/power_breakdown.py``). The classes must add up to ``report_power``'s standard-cell total within 0.1%, and the total must equal the check's sustained figure. A copy of the clock-tree reading's records without its hold buffers failed the first test (14.518 mW of internal power against 14.913 mW), as it must. A gate of the flat netlist takes the unit of the net it drives where synthesis kept a ``u_*`` name, and otherwise the unit of most of its loads.

``make register-activity`` simulates the RTL with the same test and, for every ``always_ff`` target, counts the cycles of the sustained window in which its load enable is true and in which its value changes (``scripts/analysis/register_activity.py``). It found 6,862 flop bits, against 6,858 flops in the synthesized netlist, where synthesis merged the five copies of the vector head select into one.

Breakdown
---------

.. list-table::
   :header-rows: 1

   * - class (routed, extracted)
     - cells
     - internal (mW)
     - switching (mW)
     - total (mW)
     - share
   * - registers
     - 6,858
     - 7.480
     - 0.392
     - 7.890
     - 31.6%
   * - clock network
     - 746
     - 4.683
     - 3.046
     - 7.733
     - 31.0%
   * - repeaters and slew buffers
     - 4,241
     - 0.874
     - 3.429
     - 4.309
     - 17.3%
   * - combinational logic
     - 27,513
     - 1.457
     - 1.588
     - 3.061
     - 12.3%
   * - port buffers
     - 1,729
     - 0.291
     - 0.685
     - 0.977
     - 3.9%
   * - hold buffers
     - 4,989
     - 0.483
     - 0.488
     - 0.971
     - 3.9%
   * - all standard cells (leakage 0.046 mW)
     - 46,076
     - 15.268
     - 9.628
     - 24.942
     -

::

    registers                                      6858    7.4801    0.3923    0.0178    7.8902  31.6%
      internal, clock pin                                  6.6645    0.0000    0.0000    6.6645  26.7%
    clock network                                   746    4.6829    3.0459    0.0041    7.7330  31.0%
      internal, leaf buffers                        351    3.4402    0.0000    0.0000    3.4402  13.8%
      switching into register clock pins                   0.0000    1.3953    0.0000    1.3953   5.6%
    repeaters and slew buffers                     4241    0.8740    3.4286    0.0066    4.3092  17.3%
      placeN                                       3041    0.5874    2.9153    0.0051    3.5078  14.1%
      in u_stage_a                                  441    0.2144    1.1617    0.0006    1.3767   5.5%
      in u_stage_b                                  394    0.2130    1.0328    0.0006    1.2464   5.0%
    hold buffers                                   4989    0.4831    0.4879    0.0004    0.9714   3.9%
      from port to logic                           2138    0.4016    0.4418    0.0001    0.8435   3.4%
    check: the classes add up to report_power's standard-cell total within 0.1% (internal, switching, leakage and total): PASS
    check: 24.9423 mW against the idle-power check's sustained figure 24.9423 mW: PASS

The three largest classes and their causes:

1. Registers, 7.89 mW. Of this, 6.66 mW is internal power charged to the clock pin, and every one of the 6,858 registers is clocked in every cycle of the window, since the root gate stays open under load. 2,561 registers have a data input that toggles in under 5% of the cycles (1,060 in the two staging buffers, 1,022 in the four banks, 267 in the write-back buffers), and they cost 2.55 mW of internal power and 0.52 mW of clock-net switching.
2. Clock network, 7.73 mW. The 351 leaf buffers of the tree (BUFx24, each driving about 20 registers) take 3.44 mW of internal power, the other 101 tree buffers 0.95 mW and the 293 dummy loads 0.29 mW. Switching into register clock pins is 1.40 mW and into the wires 0.87 mW. The leaves switch in every cycle because every register below them is clocked.
3. Repeaters and slew buffers, 4.31 mW. The 3,041 buffers of placement repair take 3.51 mW, mostly in switching, and 2.62 mW of all repeaters lie in the two staging buffers, whose rows and selects fan out 256 bits to every row of both halves. Global-route repair adds 1,089 more (0.74 mW).

The hold buffers come next with 0.97 mW, 0.84 mW of it in the 2,138 buffers from input ports to logic, mostly on ``mdr_data`` and ``vwb_data``.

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

- The database is the routed one before the two repair passes, with the flow's extraction (the same rules as sign-off's). The split of the signed-off database itself is not made yet.
- OpenSTA gives no activity to the nets that the macros' read-data outputs drive, although the trace toggles them, and ignores ``set_power_activity`` on them. The 9,178 pins on those nets (8,192 logic inputs and 986 buffer pins) are counted without toggles. On the clock-tree database, a scratch copy without the macros, on the same trace, drew 0.946 mW more combinational power and 0.088 mW less clock power, so the sustained figure of ``make check-idle-power``, on which the idle ratio and the baseline of 24.941 mW rest, is about 0.9 mW (4%) low. The idle ratio is then overstated, not understated.
- Activity comes from a zero-delay simulation in two states, so glitches are not counted, and the register activity comes from one test (``workload``, seed 1) on the RTL.
- The net of the ``clk`` port up to the root buffer has no driving cell in this session and is not counted, nor are the macros, which ``make check-idle-power`` also leaves out.
