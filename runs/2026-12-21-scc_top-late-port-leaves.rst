Late port-register leaves
=========================

One top run (run C) from the placed database of release 1.1 (``3_place.odb``, copied with its stamp), through the clock tree, routing, the final report and the threshold ECO, on twelve threads (CPUs 0 to 11). The partition, its views and its GDS are release 1.1's. The clock-tree stage ran with the pending list's gate leaf buffer back at ``BUFx12f`` and a step for late port-register leaves (commit ``eda6afb``). The step was taken out again after this run (commit ``6632646``), and the leaf buffer stays.

.. image:: 2026-12-21-scc_top-late-port-leaves.png
   :width: 100%

Run C after the threshold ECO.

Cause
-----

Release 1.1 missed the port skew of ``core_clk`` at SS by 22.3 ps (77.9 ps against 55.6 ps), and all 59 registers over the limit were late. The clock-tree hook only delays early port registers. The north strip's event-port registers came 68 to 78 ps after the mean, and the east end of the south strip's QDR registers up to 57.5 ps after it. The path of the latest one in the routed database of release 1.1 shows where the time goes:

.. code-block:: text

   u_ingress/port_length[4]$_DFF_P_/CLK     574.5 ps   (OpenSTA, SS, extracted, with the late derate)
     clkbuf_leaf_25_core_clk_regs   BUFx16f_L    572.2   (247.6, 233.7)
     wire6603                       BUFx6f_L     537.2   (267.7, 234.0)
     wire6604                       BUFx12f_SL   508.0   (294.0, 234.0)
     wire6560                       BUFx16f_SL   418.9   (297.8, 155.7)
     clkbuf_3_6_0_core_clk_regs     BUFx16f_L    384.9   (306.1, 135.9)
     clkbuf_2_3_0_core_clk_regs     BUFx16f_L    334.5   (330.4, 108.4)
     clkbuf_1_1_0_core_clk_regs     BUFx16f_L    297.1   (285.5, 120.6)
     clkbuf_0_core_clk_regs         BUFx16f_L    238.4   (226.1, 120.8)

The leaf at (247.6, 233.7) um hangs from the east branch at (330.4, 108.4) um and reaches the north strip over about 285 um of wire, where the root of the register tree stands 134 um away. The QDR leaves at the east end of the south strip hang from a chain of five wire buffers, 190 ps below their level-3 buffer.

Fix tried
---------

After the swap of the clock trees to LVT cells, the port registers of each leaf more than 25 ps after the mean at the slow corner got a ``BUFx12f`` of their own at their centre. It was fed from the net of the ungated tree whose driver's arrival plus 1.2 ps for each um of distance came latest while still early enough to bring the latest register to the mean. ``repair_clock_nets`` then buffered the new wire, and its buffers were swapped to LVT, for up to three rounds. The 1.2 ps/um is the slope of the buffered branch from the spine to the south strip's east end in the placement estimate of release 1.1. The step moved 26 leaves in three rounds, and the early-register step that follows then delayed 70 leaves in four rounds (11 in release 1.1).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - run C
   * - mean register clock latency after the clock-tree hook (placement estimate, SS)
     - 552.2 ps
     - 606.0 ps
   * - clock-tree cells swapped to LVT
     - none (118 left on the tree)
     - 181, none left
   * - setup and hold after the clock-tree stage (flow)
     - +6.6 ps, −87.6 ps
     - −6.2 ps, −28.6 ps
   * - setup and hold after global-route repair (flow)
     - +19.8 ps, −12.2 ps
     - +18.9 ps, −6.3 ps
   * - port registers of ``core_clk`` (global-route estimate, SS)
     - 91 over 55.6 ps, worst +110.8 ps
     - 67 over, worst +88.9 ps
   * - global-route wire
     - 743,916 um
     - 753,515 um
   * - violations after each detailed-routing pass
     - 22,280, 6,873, 5,221, 271, 10, 5, 5, 2, 2
     - 22,807, 6,876, 5,266, 458, 92, 17, 16, 16, 2
   * - detailed routing time
     - 1 h 28 min
     - 2 h 18 min, with a second job on CPUs 12 to 14 for most of it
   * - setup in the final report, before the threshold ECO
     - −4.6 ps
     - −41.1 ps
   * - threshold ECO
     - 169 cells to SLVT
     - 1,466 cells to SLVT (−84.8 to +6.7 ps)

``signoff run signoff/scc_top.toml --only clocks,electrical,slack,parasitics,lvs,routing,corners`` on CPUs 0 to 11, without ``--record``, ended in SIGNOFF FAIL (electrical failed, and routing, lvs, slack and clocks stood on pending rows). It passed parasitics and corners. Setup passes at +22.0 ps at SS (release 1.1: +7.5 ps), after the threshold ECO's 1,466 swaps, and the clock slew at TT no longer fails on the pending list's pins, so the ``BUFx12f`` leaf buffer removed that miss. It failed on these:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.075462 ns (at most 0.05555), u_writeback/u_qdr/beat_data[12]$_DFF_P_/CLK at 0.4369, mean 0.5123; 55 of 372 port registers over
   fail port_skew/func/TT/core_clk: 0.060396 ns (at most 0.05555), u_writeback/u_qdr/beat_data[12]$_DFF_P_/CLK at 0.3216, mean 0.382; 9 of 372 port registers over
   fail slew/func/TT: 91.791 ps (at most 60), u_writeback/cfg_partial[101]$_DFF_P_/CLK; 1 of 5581 pins over
   fail output_hold/func/FF: -0.004271 ns (at least 0), u_writeback/u_qdr/qdr_wr_data[15]$_DFF_P_/QN to qdr_wr_data[15]; 1 of 207 endpoints miss
   fail slew/func/SS: 1 pins over; worst u_writeback/u_pending/_14145_/A1 0.3208 ns (at most 0.32)
   fail shorts: 1 shorts: VSS to u_writeback/u_pending/_06292_
   fail rules/Short/M6: 2 in routing/violations.txt: VSS and u_writeback/u_pending/_06292_ at 240.211 77.968 um, inst:u_part5 and u_writeback/u_pending/_06292_ at 240.211 77.968 um

Sorted by leaf against sign-off's own arrivals (``timing/func/SS/sta.tsv``), the event-port registers now lie within −30.6 and +34.4 ps of the mean, so the north strip is mended. The QDR registers spread from −75.5 to +59.7 ps: 38 are over the limit early, on three leaves behind delay buffers of the early-register step (x = 74 to 413 um along the south strip), and 17 are late on one leaf (``clknet_leaf_78_core_clk_regs``, x = 135 to 150 um) that the step never saw as late. The placement estimate read the far leaves up to 175 ps after the mean in release 1.1 where extraction found 58 ps, and it ranked the leaves differently. A move judged on it therefore overshoots on some leaves and misses others. The global-route estimate of release 1.1 read every late leaf at about 1.4 times its extracted lateness, so a step judged on the global routes is the next candidate.

The step also cost timing. Feeds on the root's delay chain took the mean 54 ps later, the moved and delayed port registers changed the paths into and out of them, and the threshold ECO needed 1,466 swaps where release 1.1 needed 169. The clock slew miss at TT has another cause. ``u_writeback/cfg_partial[101]`` is driven alone, over 30 um, by the tree builder's wire buffer ``wire6573``, which release 1.1 held as ``BUFx6f_ASAP7_75t_SL`` and which the swap to the clock cell list (commit ``803803c``, first run at the top here) turned into ``BUFx6f_ASAP7_75t_L``. The swap keeps the drive, and the slower cell misses the 60 ps limit at TT.

What was not run
----------------

- This is not a ``make signoff``. The drc check, the partition's sign-off, the simulations, the proofs and the measurements were not run on run C.
- The short again lies on the east edge of ``u_part5`` at x = 240.18 to 240.24 um (M6, y = 77.95 um; release 1.1 had its short at y = 100.1 um on the same edge), between a signal wire, the partition's obstruction and VSS. Two runs with different trees put their only short on this edge, so the cause is likely the edge itself. No fix for it was run.
- A second form of the step, run after global routing in the global-route stage's hook on run C's clock-tree database (CPUs 12 to 14), moved 21 late and 13 early leaves in its first round, 6 or 7 late ones in the second and none in the third. Its repair that followed stopped each time with EST-0104 (inconsistent parasitics state), with and without removing the emptied leaf buffers, so no figure after it exists and it is not in the flow.
- A layer RC table fitted to the top's own extraction (``rc_fit.tcl`` on release 1.1's routed top) gave a worse RC correlation on release 1.1 than the partition's table (4.17% mean and 15.54% largest, against 3.19% and 13.04%), with the launching clock 55.1 ps late instead of 49.6 ps. It is not in the flow.
- The trial databases are kept outside the repository. Run C ran the step inline in ``post_cts.tcl``, before it was moved into the procedures of commit ``eda6afb``. The clock-tree stage run again from that commit's files (CPUs 12 to 14, stopped in its timing repair) moved the same 26 leaves and gave the same means in every round of both port-register steps.
