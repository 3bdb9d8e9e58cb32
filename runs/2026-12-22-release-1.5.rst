Release 1.5
===========

Release 1.5 is the ``make signoff`` run on a clean clone of commit ``77c2657``, with ``build/`` linked to an empty folder, started at 17:57:41 UTC on 15 CPUs of a 2.0 GHz machine (the thread counts pinned as in ``mk/signoff_all.sh``: the partition on six threads, the top on twelve). Commit ``77c2657`` differs from release 1.4's ``1ab9379`` only in ``signoff/pending`` (the rows of the top's slack, clocks and electrical groups removed), the README and the run records, so the flow's inputs are those of release 1.4.

.. image:: 2026-12-22-release-1.5-top.png
   :width: 100%

The routed top after the threshold ECO (``make image`` on the clone's ``eco_vt/6_final.odb``).

Both levels end in SIGNOFF PASS: the partition with 28 checks passed, the top with 29 (setup +5.18 ps at SS, hold +10.38 ps at FF, ``core_clk`` port skew 23.5 ps against 55.6 ps, IR drop 1.68%, detailed routing, LVS and DRC clean, 153.78 mW). It is the first clean ``make signoff`` in which the top passes. The run took 19,069 s (5 h 18 min) in all and ended at 23:15 UTC; ``summary.txt`` counts 11 steps passed and 2 failed, the two failures being the partition's and the top's own measurements.

The project's own measurements miss the RC correlation at both levels and the top's stage margin (21.2 ps against 20). Reading them on this run showed two defects in the project's own flat-timing measurement, which every earlier release reported as passing; both are fixed since this run and the corrected measurement fails (see `Flat timing`_).

Steps
-----

.. list-table:: ``build/signoff/summary.txt``
   :header-rows: 1

   * - step
     - result
     - time
   * - four-state simulation and its damaged copy
     - passed
     - 37 s and 41 s
   * - partition flow, synthesis to the ECO's GDS
     - passed
     - 4,526 s
   * - partition abstract (one session a corner)
     - passed
     - 62 s
   * - partition sign-off
     - SIGNOFF PASS, 28 checks (setup +138.35 ps, hold +17.45 ps, 18.049 mW)
     - 2,611 s
   * - partition measurements
     - failed on the RC correlation (a listed miss); stage margin passes (global route +130.5 ps, extracted +138.4 ps)
     - 236 s
   * - scan shift and its damaged copy
     - passed
     - 4,328 s and 56 s
   * - top flow, synthesis to the threshold ECO's GDS
     - passed
     - 10,679 s
   * - top sign-off
     - SIGNOFF PASS, 29 checks (setup +5.18 ps, hold +10.38 ps, 153.78 mW)
     - 3,802 s
   * - top measurements
     - failed on the RC correlation and the stage margin; flat timing passed, but on the partition views (see `Flat timing`_)
     - 587 s
   * - damaged measurements, views
     - passed
     - 690 s, 1,002 s

The machine ran the stages about as fast as that of releases 1.2 and 1.3 and about half as fast as that of release 1.4 (partition flow 4,526 s against 2,188 s). Every figure of the partition and of the top's stages repeats release 1.4 exactly: clock-tree stage WNS −42.52 ps and hold +5.82 ps, 5,306 and 130 hold buffers, global route 745,116 um without overflow, detailed-route violations 23,354 down to 0 in eight passes, final report WNS −14.77 ps, and 9 cells to SLVT in the threshold ECO.

Top stages
----------

.. list-table:: Top, stage by stage (flow logs)
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan
     - 1 min 24 s, 2 min 3 s
     -
   * - placement
     - 1 min 13 s and 16 s with the pins, 4 min 48 s global, 3 min 21 s resize, 1 min 52 s detailed
     - WNS +36.9 ps at the placement estimate
   * - clock tree
     - 21 min 26 s
     - 10 strip columns; 5,306 and 130 hold buffers; WNS −42.52 ps, hold +5.82 ps at the stage's estimate
   * - global route
     - 12 min 53 s
     - no overflow, 745,116 um; WNS +26.4 ps (measured)
   * - detailed route
     - 1 h 45 min 5 s on 12 threads, 23.1 GB peak
     - 23,354, 6,887, 5,708, 273, 80, 7, 7, 0 violations
   * - final report
     - 10 min 8 s
     - WNS −14.77 ps (flow constraints)
   * - threshold ECO
     -
     - 9 cells to SLVT for setup in seven rounds (−14.8 to +2.9 ps before the last), none undone; no pin over the slew limit

Top sign-off
------------

::

   PASS  electrical   19 of 19 items passed, 544 s
   PASS  slack        36 of 36 items passed, 547 s
           note: timed by the project's Liberty views as given, not flat: scc_partition
   PASS  clocks       16 of 16 items passed, 882 s
   PASS  lvs          7 of 7 items passed, 947 s
   PASS  gatesim      24 of 24 items passed, 1522 s
   PASS  rtl          6 of 6 items passed, 1524 s
   PASS  ir           2 of 2 items passed, 1531 s
   PASS  routing      6 of 6 items passed, 1686 s
   PASS  mutants      2 of 2 items passed, 2956 s
   PASS  drc          3 of 3 items passed, 3793 s
           note: the deck ran on 250 of the die's 1250 windows; --seed draws others
   figures: bench_events_per_ns=1.7439 synth_cells=19065 die_area_um2=1.2121e+05 core_area_um2=1.1792e+05 cell_area_um2=5690.4
            wire_length_um=6.7877e+05 power_mw=153.78 period_ns=1.111 setup_slack_ns=0.005182 hold_slack_ns=0.010381 ...
   SIGNOFF PASS scc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The other groups (lock, size, design, structure, placement, crossings, equiv, parasitics, corners, bench, grid, macros, coverage, power, exceptions, constrained, sdc, levels, goals) pass as well. From ``build/signoff/scc_top/report.json``: port skew 23.49 ps, IR drop 1.68% (11.77 mV), line and branch coverage 99.35% and 99.68%. Sign-off times the partitions by their views, as its note says; the project's flat timing, corrected after this run, is below. ``runs/signoff.csv`` from this run equals release 1.4's.

Measurements
------------

.. list-table::
   :header-rows: 1

   * - measurement
     - partition
     - top
   * - RC correlation (5% mean, 10% largest)
     - 5.88%, 12.39% (fail)
     - 2.66%, 11.84%, 4 paths over (fail); largest at ``qdr_wr_data[51]``, 766.2 ps estimated, 685.1 ps extracted; launch pin 48.9 ps later in the estimate on average
   * - stage margin (20 ps)
     - global route +130.5 ps, extracted +138.4 ps (pass)
     - global route +26.4 ps, extracted +5.2 ps: 21.2 ps (fail)
   * - SLVT share (35%)
     - 18.3%
     - 12.6%
   * - flat timing, both levels (own measurement, corrected since this run)
     -
     - hold at FF −6.9 ps in both modes (fail); setup at SS +5.2 ps, hold at SS +31.5 ps; see `Flat timing`_

Stage margin: the path read
---------------------------

The worst endpoint after extraction, ``u_writeback/cmd_valid[0]``, was read on this run's databases with ``report_checks -format full_clock_expanded`` (``flow/measure/stage_path.tcl``, committed after the run) at the slow corner in the functional mode, once on ``5_1_grt.odb`` with the global-route estimate and ``rc.tcl``, once on the routed ``6_final.odb`` (before the threshold ECO) with its ``6_final.spef``. On both it starts at ``u_writeback/cand_set[1]``:

.. list-table:: ``u_writeback/cand_set[1]`` to ``u_writeback/cmd_valid[0]``, ps
   :header-rows: 1

   * - part of the path
     - global-route estimate
     - extracted, before the ECO
     - change
   * - launch clock at ``cand_set[1]/CLK``
     - 548.7
     - 496.0
     - −52.7
   * - data, clock pin to ``cmd_valid[0]/D``
     - 959.2
     - 1,008.7
     - +49.5
   * - capture clock at ``cmd_valid[0]/CLK`` (after the 1,111 ps edge)
     - 456.0
     - 403.2
     - −52.8
   * - clock reconvergence pessimism
     - +39.0
     - +35.2
     - −3.8
   * - setup time
     - 24.2
     - 24.4
     - +0.2
   * - slack
     - +38.9
     - −14.8
     - −53.7

Both clocks arrive about 53 ps earlier when extracted, which cancels but for the smaller reconvergence credit; the loss is the data path, 49.5 ps slower extracted. The path crosses the spine three times: from ``cand_set`` (x = 314 um) west through two buffers to the pending list's compare (x = 175 um), back east through four wire buffers to the flush decision (x = 328 um), and west through seven wire buffers (``wire463`` to ``wire469``, x = 319 to 108 um) to ``cmd_valid[0]``, which sits beside ``u_part0``'s pins (the leaf buffer at x = 66 um). The seven wire buffers take 165.7 ps estimated and 184.4 ps extracted, the four take 93.7 and 101.5 ps, and the loads on their wires read 15 to 22% higher extracted (``wire466``: 9.4 fF estimated, 11.0 fF extracted; ``wire465``: 10.1 and 12.3 fF). The compare and decision gates differ by a few ps.

``make rc-fit`` run on this top's final database (``RC_FIT_OUTPUT`` outside the repository) shows why: the layer table, fitted on the partition, gives M4 0.190 and M6 0.188 fF/um, while the top's routed wire extracts at 0.213 fF/um on M4 (187,095 um) and 0.242 fF/um on M6 (96,821 um); M2, M3 and M5 lie within 5%. The spine's long wires run on crowded M4 and M6 tracks, which the partition's table does not see.

One attempt, measured only: the same ``5_1_grt.odb`` estimated with the top's own fitted table (``stage_wns.tcl`` and ``rc_paths.tcl`` with ``MEASURE_RC`` set to it) reads +16.3 ps at global route, with ``cmd_valid[0]`` as the worst endpoint as after extraction, so the stage margin would read 11.1 ps (pass). The RC correlation gets worse with it (3.76% mean, 14.13% largest, 5 paths over), because the launch clocks read later still (55.6 ps on average against 48.9). The flow did not run with that table: a run with it repairs against a different estimate, and its figures are not known. The table is not committed.

Flat timing
-----------

``make measure MEASURE_LEVEL=scc_top`` exports the partition's Liberty views in ``MEASURE_LIBS_SLOW`` and ``MEASURE_LIBS_FAST`` for the top's own sessions, and ``flat_timing.tcl`` read them too. Every partition then linked to its Liberty view rather than to its netlist, and each ``read_spef -path`` of the partition's SPEF found none of its 14,009 nets (112,072 warnings a session, which the measurement did not count). The figures that every release so far reported as flat timing (this run: functional setup +5.2 ps and hold +40.8 ps at SS, 12,331 endpoints) are therefore the top timed against the partition views, not flat timing. The same defect holds for all earlier runs of ``make measure MEASURE_LEVEL=scc_top``; it was found here by reading the log.

Since this run the script drops those variables, stops when a partition is linked to a Liberty cell, and stops when a driver with loads has no parasitics (``report_parasitic_annotation``), counting apart the outputs that drive nothing and the nets that are annotated in two pieces across a partition pin. Run on this build (``flat_timing.tcl`` from the working tree on the clone's final netlists and SPEFs):

.. list-table:: Flat timing of the top with its eight routed partitions (``flat_timing.tcl``, one corner a session)
   :header-rows: 1

   * - mode and corner
     - setup WNS
     - hold WNS
     - endpoints
     - result
   * - functional, SS
     - +5.2 ps (``cand_set[7]`` to ``cmd_valid[0]``)
     - +31.5 ps
     - 40,859 setup, 40,795 hold
     - pass
   * - functional, FF
     - +184.1 ps
     - −6.9 ps (``u_part7/u_init/init_done`` to ``u_writeback/part_ready[7]``)
     - 40,859 setup, 40,795 hold
     - fail
   * - shift (``scan_en`` free), SS
     - +738.6 ps
     - +31.5 ps
     - 40,859 setup, 40,795 hold
     - pass
   * - shift (``scan_en`` free), FF
     - +914.3 ps
     - −6.9 ps (the same path)
     - 40,859 setup, 40,795 hold
     - fail

Each session reports ``160 unannotated and 1723 partially unannotated drivers listed; 1568 drive no load, 2149 are nets annotated in pieces across a partition pin, 0 have loads and no parasitics``. The failing path at FF::

   u_part7/clkbuf_leaf_16_core_clk/Y         254.4
   u_part7/u_init/init_done/CLK              256.2
   u_part7/u_init/init_done/QN        30.8   287.0
   u_part7/u_init/_37_/Y               6.3   293.3
   u_part7/output607/Y                11.7   305.0
   u_writeback/_3259_/Y (AND2x2)      12.2   317.2
   u_writeback/part_ready[7]/D               317.3   data arrival
   u_writeback/part_ready[7]/CLK             317.1   (clkbuf_leaf_30_core_clk_regs)
   uncertainty +8.0, reconvergence pessimism -6.5, hold time +5.6   324.1   required
   slack                                      -6.9

The register in ``u_part7`` is clocked 61 ps before the write-back engine's, and the path from it holds two cells in the partition and one at the top. Timed against the partition views, every hold path at FF read +10.4 ps or more. The fast view (``scc_partition_fast.lib``) gives one arc from ``core_clk`` to ``init_done``, 142.7 ps rising and 143.2 ps falling at the smallest load; in the flat path the same stretch, from the partition's clock pin (driven by ``clkbuf_far_136618`` at 185.8 ps) to ``u_part7/output607`` (305.0 ps), takes about 119 ps. The view's arc is about 24 ps longer than the early path that hold sees. A view arc carries one delay for setup and hold, and the partition's constraints derate cell and net delays by 0.95 early and 1.05 late; whether the arc was written from the late, derated path was not checked.

``make measure-flat-damaged MEASURE_LEVEL=scc_top`` on this build, with the new checks: the 700 ps clock fails on negative slack (setup −405.8 ps), the partitions linked to ``scc_partition_slow.lib`` fail with ``u_part0 is linked to a Liberty cell``, and the partition SPEF without its clock nets fails with ``688 drivers with loads have no parasitics``; all three damaged cases pass.

Unchecked
---------

- The cause of the flat hold miss: the view's arc is 24 ps longer than the flat path, but how ``write_timing_model`` chose it was not checked, and no fix was tried.
- The stage margin with the top's own layer table in the flow: measured on this run's global-route database only.
- The layout picture was looked at for its outline only.
