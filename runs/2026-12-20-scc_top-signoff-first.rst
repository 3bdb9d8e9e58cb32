First sign-off run of the top
=============================

The routed top (see "Top routing with the merge in the south strip") was given its first full sign-off run, ``signoff run signoff/scc_top.toml``, together with flat timing across both levels and the top's own measurements. The run shows every class of miss that the top still has:

::

   FAIL  structure    5 of 6 items passed, 56 s
   FAIL  electrical   17 of 19 items passed, 124 s
   FAIL  slack        35 of 36 items passed, 126 s
   FAIL  equiv        5 of 6 items passed, 198 s
   FAIL  macros       6 of 7 items passed, 251 s
   FAIL  clocks       13 of 16 items passed, 275 s
   FAIL  rtl          4 of 6 items passed, 446 s
   FAIL  lvs          6 of 7 items passed, 607 s
   FAIL  ir           1 of 2 items passed, 629 s
   FAIL  drc          3 of 5 items passed, 1724 s
   SIGNOFF FAIL scc_top (not signed off): 19 passed; failed: equiv, rtl, structure, macros, ir, drc, lvs, slack, clocks, electrical, record

The lock, size, placement, design, crossings, parasitics, corners, grid, exceptions, constrained, sdc, bench, gatesim, coverage, power, routing, mutants, levels and goals checks passed, 19 in all, in 29 minutes. The record check has no figures of the top yet, since no run of the top was made with ``--record``. The run's figures: hold +14.7 ps, power 152.3 mW, 17,338 cells after synthesis, 5,096 um2 of cells, 549,200 um of wire.

.. list-table::
   :header-rows: 1

   * - check
     - miss
     - cause and next step
   * - structure
     - ``cfg_in_data[12]`` to ``[15]`` unread
     - The command word's bits 15:12 are reserved. They are now listed under ``[[allow]]`` with that reason, and ``--only structure`` then passes (7 of 7).
   * - slack
     - setup −27.9 ps at SS, 11 of 11,584 endpoints, −140.1 ps in all, from ``u_qdr/beat_valid`` to ``u_pending/head_addend[50]``
     - The pending list's head select. Global route read +21.3 ps, so the stage margin fails too (49.3 ps). Repair on the routed database, as a scripted stage.
   * - electrical
     - slew on 27 pins of the write-back engine, worst 0.369 ns against 0.32 ns, in both modes
     - The same scripted stage, with repair against the extracted parasitics, as for the partition.
   * - clocks
     - port skew of ``core_clk`` 74.8 ps against 55.6 ps (22 of 373 port registers), clock slew at TT 73.2 ps against 60 ps on 21 ``mgmt_clk`` pins of the parser
     - Event-port registers in the north strip are clocked up to 75 ps before the mean. Not yet looked into.
   * - equiv, rtl
     - 5 of 432 partition inputs differ from the RTL and the synthesized netlist (``u_part0``, ``u_part4`` to ``u_part7`` ``scan_in``); 35 registers of the pending list's head undecided
     - The stitch puts top flops between partitions, where the RTL chains them directly. ``[[inserted]]`` takes only ports (``u_part*/scan_in`` matches no port), so the stitch must keep the partitions' order and their direct links.
   * - macros, lvs
     - 12 differences between the partition's LEF and the one in the layout; 2 shorts into ``u_part0`` and ``u_part1``
     - The top was synthesized, and so took its partition master, from the placed partition's abstract, to start before the partition was routed. That abstract's obstructions begin at the core's lower edge (y = 2.137 um), the final one's at 0.043 um, so top wires ran through the bottom 2.1 um of two partitions. The top must be rebuilt from synthesis with the final views, as ``make signoff`` does.
   * - ir
     - VDD 8.45% (59.2 mV) against 2%, VSS passes
     - The VDD drop sits in the spine between x = 150 and 300 um, under the pending list. VSS reaches at most 10.4 mV there, so the VDD connection of the spine's grid is suspect.
   * - drc
     - 2 markers of rules that stock blocks never break, M4.AUX.3 (M4 may not bend) and M4.S.1, at (66.4, 231.5) and (67.3, 231.5) in the north strip, on 250 of the die's 1,250 windows
     - Not yet looked into. 171,065 further markers lie in 19 rules that stock blocks break too, and are not judged.

Flat timing (``make measure-flat``, both netlists with their own SPEF, one corner a session) agrees with the top's own figure: functional setup at SS is −27.9 ps on the same path, and hold is at least 10.8 ps in every mode and corner. The −22 ps hold on a partition's scan hop that the earlier trial showed is not there.

.. list-table::
   :header-rows: 1

   * - own measurement of the top
     - result
   * - utilization of the rows by the top's own cells and taps, placed and final
     - 8.9% and 11.1% (57.4% and 58.3% with the partitions)
   * - SLVT share of instances
     - 12.9%, pass (limit 35%)
   * - RC correlation, 500 worst setup paths
     - 2.96% mean, 9.55% largest, pass
   * - stage margin
     - global route +21.3 ps against extracted −27.9 ps, fail
   * - clock arrivals of ``core_clk`` at the top's flops, SS
     - 383.7 to 538.7 ps, mean 483.8 ps
