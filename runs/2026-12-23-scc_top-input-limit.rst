Top with input-limited partition views and late port registers
===============================================================

A rebuild of the top from synthesis on a clone whose flow files are those of commit ``0a2fbfd``, against the top rebuild of 2026-12-23 (run record "Top with the hold view and its own layer table", commit ``a879c66``), with two changes: the partition views hold each data input to 80 ps of transition and take its setup constraints there (commit ``8cf28f4``), and the clock-tree hook gives a port register more than 75 ps after the mean a leaf of its own (commits ``a2b2e02``, ``9fb4de4`` and ``0a2fbfd``). The partition was not rebuilt: release 1.5's partition results and its sign-off report were copied into the clone's build folder, and ``partition-abstract`` wrote the views again from them. Synthesis ran in a first start at 05:44:56 UTC that was stopped in the floorplan, and floorplan and placement from 06:16:40 UTC (``TOP_CPU_LIST=0-11 TOP_NUM_CORES=12`` throughout). The clock-tree stage was stopped twice at the port-register step, once for each earlier form of the step (see `Late port registers`_), and the run from the clock tree to the threshold ECO's GDS started at 07:05:32 UTC from the placed database, up to date by its stamp. The top's sign-off and measurements then ran side by side, as in ``mk/signoff_all.sh``. CI ran beside the two stopped clock-tree attempts for 23 minutes.

.. image:: 2026-12-23-scc_top-input-limit-top.png
   :width: 100%

The routed top after the threshold ECO (``make image`` on the clone's ``eco_vt/6_final.odb``).

Result: port skew and flat setup, the two misses of the earlier rebuild, pass. ``core_clk`` port skew at SS is 33.1 ps against 55.6 ps (63.3 ps before), and flat setup at SS +17.3 ps (−11.4 ps before), with every partition data input now under its 80 ps limit at sign-off (worst 33.1 ps at TT). The stage margin passes (extracted 2.4 ps above global route). The top's sign-off fails on one new item, the clock slew at TT of one pending-list register (60.328 ps against 60), and on the port-skew pending row, which nothing fails under any more. The top's RC correlation still fails (16.29% largest).

Steps
-----

.. list-table:: ``build/signoff/summary.txt`` of the clone and the step logs
   :header-rows: 1

   * - step
     - result
     - time
   * - partition abstract (one session a corner)
     - passed; slow view ``input limit: 53 data inputs held to 80.0 ps, 102 setup constraints taken at it, raised by 16.3 ps least, 25.5 ps mean, 26.1 ps most``; fast view lowered as before (22.3 to 32.2 ps)
     - 86 s
   * - top flow, clock tree to the threshold ECO's GDS
     - passed
     - 9,577 s, after placement (1 min 17 s with the pins unplaced, 23 s pins, 5 min 51 s global, 3 min 36 s resize, 1 min 36 s detailed)
   * - top sign-off
     - SIGNOFF FAIL, 28 passed; failed: clocks (one clock pin 0.3 ps over the TT slew limit, and the stale port-skew pending row); see `Sign-off`_
     - 4,453 s (the DRC group's end)
   * - top measurements
     - failed on RC correlation; flat timing, stage margin, SLVT share and latency pass
     - 1,096 s

Top stages
----------

.. list-table:: Top, stage by stage (flow logs), against the top rebuild of 2026-12-23
   :header-rows: 1

   * - stage
     - time
     - this run
     - earlier rebuild
   * - placement
     - 5 min 51 s global, 3 min 36 s resize, 1 min 36 s detailed
     - ``repair_design``: 2,212 slew violations, 6,629 buffers in 2,134 nets
     - 2,135 slew violations, 6,273 buffers
   * - clock tree
     - 16 min 49 s
     - 11 strip columns, the latest 26.6 to 56.6 ps after the mean; ``beat_data[7]`` given a leaf of its own (+105.4 to +29.1 ps); 2,512 and 126 hold buffers; −6.91 ps setup and +11.01 ps hold after the hook
     - 10 columns, the latest 14.2 to 59.7 ps; 7,694 and 118 hold buffers
   * - global route
     - 13 min 28 s
     - no overflow, 744,241 um; flow report WNS +20.08 ps; 140 buffers for 81 slew violations, 47 hold buffers (``Unable to repair all hold checks within margin``)
     - 745,131 um; +20.48 ps
   * - detailed route
     - 1 h 42 min 42 s on 12 threads, 22.4 GB peak
     - 23,302, 6,488, 5,682, 308, 78, 4, 2, 2, 0 violations
     - 22,916 down to 0, 1 h 43 min 48 s
   * - final report
     - 11 min 48 s
     - WNS +17.30 ps (flow constraints); max slew check slack +31.3 ps at a limit of 80.0 ps, no violation
     - −2.60 ps
   * - threshold ECO
     - 10 min 34 s with its report
     - 484 cells to SLVT in one round, none undone; setup −5.07 to +6.18 ps and hold +2.59 ps at the ECO's own reading
     - 254 cells; +5.51 and +3.55 ps

The hold buffers at the clock tree fell by two thirds. The partition inputs now reach the partitions through repaired nets, whose buffers add delay on the paths from the top into the partitions; which share of the drop that explains was not separated.

Causes and fixes
----------------

Partition input transitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat setup miss of the top rebuild of 2026-12-23 (−11.4 ps at SS, ``u_writeback/issue_addr[0][5]`` to ``u_part7/cmd_set_in[5]``) sat behind one ``BUFx8`` that drove ``cmd_set[5]`` of all eight partitions over 114.3 fF; the stage to the first cell inside ``u_part7`` took 495.5 ps. The partition views were written from constraints without a driving cell, so ``write_timing_model`` took every input constraint at a transition of 0 and wrote it as one value, and the views named no transition limit on the inputs. Read on that run's routed top with its SPEF at SS (a session of its own, ``get_property slew_max`` on every partition data input):

::

   inputs 408
   over 40 ps: 289
   over 80 ps: 214
   over 150 ps: 120
   u_part3/cmd_set[1] slew 1027.7 slack 251.2
   u_part7/cmd_set[1] slew 1010.7 slack 244.7
   u_part3/cmd_set[5] slew 1001.9 slack 161.6

The top timed those pins against the views' setup constraints (+152 to +251 ps of slack), while inside the partition a 1 ns edge lengthens the input path far beyond its 0 ps figure. Fix (commit ``8cf28f4``): each view session writes the model a second time with every data input at 80 ps (``PARTITION_INPUT_TRANSITION_PS``), takes that model's setup constraints into the view and puts ``max_transition : 80.0`` on every data input; the hold constraints stay at the fastest edge. ``partition-abstract`` on release 1.5's partition:

::

   slow:    input limit: 53 data inputs held to 80.0 ps, 102 setup constraints taken at it, raised by 16.3 ps least, 25.5 ps mean, 26.1 ps most
   fast:    input limit: 53 data inputs held to 80.0 ps, 102 setup constraints taken at it, raised by 9.3 ps least, 16.6 ps mean, 18.8 ps most
   typical: input limit: 53 data inputs held to 80.0 ps, 102 setup constraints taken at it, raised by 12.5 ps least, 21.7 ps mean, 23.6 ps most

The merge stops on a setup group that one model has and the other lacks, and on a value that it cannot read. Both were seen to fail on damaged copies of the slow view (one setup group renamed, one value made unreadable), standalone in OpenROAD:

::

   limit_missing: FAILED as expected: input limit: case.lib line 131: no setup_rising rise constraint from core_clk at cmd_double in the model at 80 ps
   limit_bad: FAILED as expected: input limit: case.lib line 131: cannot read '62.29601' or 'x1.0'

Late port registers
~~~~~~~~~~~~~~~~~~~

Port registers at the top's clock-tree stage, placement estimate at SS, on the top rebuild of 2026-12-23 (``4_cts.odb``) and the same registers extracted (``eco_vt/6_final.odb`` with its SPEF), read in sessions of their own with the project's ``port_registers`` procedure:

.. list-table::
   :header-rows: 1

   * - register (leaf)
     - clock tree, estimate
     - final, extracted
   * - ``u_writeback/u_qdr/beat_data[7]`` (``clknet_far_156848``, alone)
     - +119.0 ps
     - +63.3 ps
   * - ``u_writeback/u_qdr/beat_data[137]`` (``clknet_leaf_65``)
     - +55.8 ps
     - +30.0 ps
   * - ``u_writeback/u_qdr/beat_data[107]`` (``clknet_leaf_62``)
     - +50.4 ps
     - +28.4 ps
   * - registers over +25 ps, over +45 ps
     - 130, 52
     - 51, 1

One register is an outlier at both readings, and the estimate reads the strip leaves about 1.9 times as late as extraction. The first form of the step (commit ``a2b2e02``, trigger 25 ps, registers hung directly on a leaf within reach) started on 130 registers in a trial on the placed database of that run, moving some 53 um at about 50 s each, and was stopped; at a trigger of 75 ps (commit ``9fb4de4``) it found one candidate for ``beat_data[7]`` and no move that served. The form in this run (commit ``0a2fbfd``) gives the register a copy of the candidate's leaf buffer at its own place, fed from that buffer's input, and keeps it when the register lands within 45 ps of the mean on the estimate:

::

   late port registers: u_writeback/u_qdr/beat_data[7]$_DFF_P_/CLK from clknet_far_167193 to clkbuf_late_port_0, a copy of clkbuf_leaf_87_core_clk_regs (45.4 um away) on its input, 105.4 ps to 29.1 ps against the mean 545.5
   late port registers: core_clk 1 of 1 moved, 3 clock cells removed
   late port registers: u_mgmt_reset/rst_sync_n$_DFF_PN0_/CLK 150.1 ps after the mean, no leaf of 0 tried serves (), left
   late port registers: u_mgmt_reset/meta$_DFF_PN0_/CLK 150.1 ps after the mean, no leaf of 0 tried serves (), left

Sign-off
--------

``signoff run signoff/scc_top.toml --record --out build/signoff/scc_top`` on CPUs 0 to 7:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 347 s
   PASS  slack        36 of 36 items passed, 349 s
   FAIL  clocks       14 of 17 items passed, 667 s
           fail slew/func/TT: 60.328 ps (at most 60), u_writeback/u_pending/g_entry[24].partial[78]$_DFF_P_/CLK; 1 of 5581 pins over
           fail slew/shift/TT: 60.328 ps (at most 60), u_writeback/u_pending/g_entry[24].partial[78]$_DFF_P_/CLK; 1 of 5581 pins over
           fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row scc_top:clocks:port_skew/func/SS/core_clk: remove the row
   PASS  lvs          7 of 7 items passed, 1155 s
   PASS  routing      6 of 6 items passed, 1872 s
   PASS  drc          3 of 3 items passed, 4444 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... cell_area_um2=5788.2 wire_length_um=6.7841e+05 power_mw=154.09 period_ns=1.111 setup_slack_ns=0.017303 hold_slack_ns=0.00321 ...
   SIGNOFF FAIL scc_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The other groups pass (size, design, placement, structure, equiv, crossings, grid, parasitics, corners, macros, bench, exceptions, constrained, sdc, coverage, power, rtl, gatesim, ir, mutants, goals). From ``report.json``: ``port_skew/func/SS/core_clk: 0.033065 ns (at most 0.05555), u_writeback/u_qdr/qdr_wr_addr[0]$_DFF_P_/CLK at 0.503, mean 0.4699; 0 of 372 port registers over``, and at the partition pins ``slew/func/TT: 0 pins over; worst u_part7/ev_color[1] 0.03312 ns (at most 0.08)``, the views' new limit read by sign-off. Setup at SS is +17.3 ps and hold at FF +3.21 ps, against the views (earlier rebuild +9.82 and +3.54 ps). ``levels`` passes with release 1.5's partition sign-off report copied in, so power (154.09 mW) and IR count the partitions. ``--record`` wrote the clone's ``runs/signoff.csv``, which is not taken over.

The clock slew miss is one register of the pending list's entry 24, on a leaf behind that entry's leaf gate; its cause was not read in this run. It stands in ``signoff/pending``, and the port-skew row is removed.

Measurements
------------

Flat timing of the top with its eight routed partitions, on the flat SPEF (``make measure MEASURE_LEVEL=scc_top``):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS
     - hold WNS
     - earlier rebuild
   * - functional, SS
     - +17.3 ps (``u_writeback/cand_set[4]`` to ``u_writeback/cmd_valid[0]``); worst across a partition pin +155.5 ps
     - +30.7 ps
     - −11.4 ps, +28.3 ps
   * - functional, FF
     - +188.2 ps
     - +3.2 ps (``u_writeback/u_pending/head_addend[61]`` to ``u_writeback/u_qdr/beat_data[110]/SI``)
     - +183.6 ps, +3.5 ps
   * - shift, SS
     - +737.4 ps
     - +30.7 ps
     - +735.8 ps, +28.3 ps
   * - shift, FF
     - +913.6 ps
     - +3.2 ps
     - +916.3 ps, +3.5 ps

The setup miss into ``u_part7`` is gone: the worst path across a partition pin now has 155.5 ps of setup at SS, and the worst flat path at SS is the top's own worst path, at the same slack as the top's extracted reading.

::

   stage  database     parasitics                      WNS       TNS over final  judged
   place  3_place.odb  placement estimate             30.5       0.0       13.2  no
   cts    4_cts.odb    placement estimate             -9.5     -35.1      -26.8  no
   grt    5_1_grt.odb  global-route estimate          14.9       0.0       -2.4  pass
   final  6_final.odb  extracted 6_final.spef         17.3       0.0        0.0
   stage margin: pass

   rc correlation on the 500 worst setup paths (extracted slack 17.3 to 186.8 ps)
     mean error, absolute                         4.76%     5.0%
     largest error                               16.29%    10.0%
     paths beyond the largest limit                  62
     mean difference at the launching pin       59.2 ps
     mean difference after the launching pin     2.6 ps
     largest at qdr_wr_data[33]: estimated 806.2 ps, extracted 693.3 ps
   rc correlation: FAIL

The stage margin passes with extraction 2.4 ps above global route. The RC correlation is worse than in the earlier rebuild (4.34% and 14.33%, 20 paths over), with the same cause: the launch clock is 59.2 ps later in the estimate, and the rest of the path within 2.6 ps on average. SLVT share 14.5% of instances; utilization 58.0% placed and 58.9% final.

What was not run
----------------

- This is not a ``make signoff``: the partition was copied from release 1.5, and the views, the partition's sign-off, the simulations and the damaged-input checks were not run on this build.
- Whether the top's hold buffers fell because of the repaired partition inputs or because of the different placement was not separated.
- ``u_mgmt_reset/meta`` and ``u_mgmt_reset/rst_sync_n`` read 150.1 ps after the mean of ``mgmt_clk`` on the placement estimate and found no candidate leaf; the step left them.
- The top's own hand-off views carry no input transition limit.
- The RC correlation was not attempted again in this run.
- The clock slew miss at TT (0.3 ps over, one pin) was not read to its cause.
